// Sample stream unpacker

module ice_unpack
  import ice_pkg::*;
#(
  // register stages from rst_n to the last unit's reset, which smp_ready waits out
  parameter int WAKE_CYCLES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // sample stream
  input  logic                      smp_valid,
  output logic                      smp_ready,
  input  logic [1:0]                smp_kind,
  input  logic [143:0]              smp_data,

  // configuration
  output logic                      config_write,
  output logic [79:0]               config_data,
  input  logic                      config_malformed,
  output logic                      config_activate,
  input  logic [SUBBANDS-1:0][8:0]  start_prb,

  // releases from the sequencer
  input  logic                      bank_release,
  input  logic                      release_bank,
  input  logic                      header_release,
  input  logic                      slot_release,

  // broadcast beats
  output logic                      out_valid,
  output logic                      out_kind,
  output logic                      out_bank,
  output logic [1:0]                out_beat,
  output logic [143:0]              out_data,
  output logic                      out_first,
  output logic                      out_last,
  output logic                      out_slot_end,

  output logic [15:0]               error_count
);

  // The queue pointers wrap by overflow, so DEPTH is a power of two.
  localparam int DEPTH = 2;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int WAKE_BITS = $clog2(WAKE_CYCLES + 1);

  // reset wake-up
  logic [WAKE_BITS-1:0] wake;
  logic         awake;

  // port registers
  logic         port_valid;
  logic         port_ready;
  logic         ready_q;
  logic [1:0]   port_kind;
  logic [143:0] port_data;

  // input queue
  logic [1:0]   queue_kind [DEPTH];
  logic [143:0] queue_data [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [2:0]   queue_count;
  logic [2:0]   queue_count_next;
  logic         push;
  logic         pop;
  logic         head_valid;
  logic [1:0]   head_kind;
  logic [143:0] head_data;

  // framing state
  logic         hold;
  logic         pad;
  logic         prb_open;
  logic [4:0]   prb_count;
  logic         prb_last;
  logic         fill_bank;
  logic [1:0]   bank_free;
  logic         header_busy;
  logic         in_slot;
  logic         hold_next;
  logic         pad_next;
  logic         prb_open_next;
  logic [4:0]   prb_count_next;
  logic         prb_last_next;
  logic         fill_bank_next;
  logic [1:0]   bank_free_next;
  logic         header_busy_next;
  logic         in_slot_next;

  // framing decisions
  logic         beat_ok;
  logic         emit;
  logic         emit_zero;
  logic         emit_header;
  logic         count_error;
  logic         no_bank;
  logic         last_beat_near;
  logic         room;
  logic [5:0]   beats_seen;

  // output pipeline
  logic         stage_valid;
  logic         stage_header;
  logic         stage_bank;
  logic [1:0]   stage_beat;
  logic [143:0] stage_data;
  logic         stage_first;
  logic         stage_last;
  logic         stage_slot_end;
  logic [2:0]   subband;

  // register the port without logic in front
  always_ff @(posedge clk) begin
    port_valid <= smp_valid;
    port_kind <= smp_kind;
    port_data <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= ready_q;
    end
  end

  assign push = port_valid && port_ready;

  // queue the accepted beats
  always_ff @(posedge clk) begin
    if (push) begin
      queue_kind[write_pointer] <= port_kind;
      queue_data[write_pointer] <= port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count_next;
    end
  end

  assign queue_count_next = queue_count + 3'(push) - 3'(pop);
  assign head_valid = queue_count != 3'd0;
  assign head_kind = queue_kind[read_pointer];
  assign head_data = queue_data[read_pointer];

  // frame the head beat
  always_comb begin
    pop = 1'b0;
    emit = 1'b0;
    emit_zero = 1'b0;
    emit_header = 1'b0;
    count_error = 1'b0;
    config_write = 1'b0;
    config_activate = 1'b0;
    hold_next = hold;
    pad_next = pad;
    prb_open_next = prb_open;
    prb_count_next = prb_count;
    prb_last_next = prb_last;
    fill_bank_next = fill_bank;
    bank_free_next = bank_free;
    header_busy_next = header_busy;
    in_slot_next = in_slot;
    beat_ok = prb_count[1:0] != 2'd0 || bank_free[fill_bank];

    if (hold) begin
      if (slot_release) begin
        hold_next = 1'b0;
      end
    end else if (pad) begin
      if (beat_ok) begin
        emit = 1'b1;
        emit_zero = 1'b1;
      end
    end else if (head_valid) begin
      case (head_kind)
        KIND_DATA: begin
          if (!prb_open) begin
            pop = 1'b1;
            count_error = 1'b1;
          end else if (beat_ok) begin
            pop = 1'b1;
            emit = 1'b1;
          end
        end
        KIND_HEADER: begin
          if (prb_open) begin
            count_error = 1'b1;
            pad_next = 1'b1;
          end else if (!header_busy) begin
            pop = 1'b1;
            emit_header = 1'b1;
          end
        end
        KIND_CONFIG: begin
          pop = 1'b1;
          if (prb_open) begin
            count_error = 1'b1;
          end else begin
            config_write = 1'b1;
            count_error = config_malformed;
          end
        end
        KIND_RESERVED: begin
          pop = 1'b1;
          count_error = 1'b1;
        end
      endcase
    end

    // advance the element and the PRB
    if (emit) begin
      if (prb_count[1:0] == 2'd0) begin
        bank_free_next[fill_bank] = 1'b0;
      end
      if (prb_count[1:0] == 2'd3) begin
        fill_bank_next = !fill_bank;
      end
      prb_count_next = prb_count + 5'd1;
      if (prb_count == 5'd23) begin
        prb_open_next = 1'b0;
        pad_next = 1'b0;
        if (prb_last) begin
          hold_next = 1'b1;
          in_slot_next = 1'b0;
        end
      end
    end

    // open a PRB
    if (emit_header) begin
      prb_open_next = 1'b1;
      prb_count_next = 5'd0;
      prb_last_next = head_data[141];
      header_busy_next = 1'b1;
      if (!in_slot) begin
        config_activate = 1'b1;
        in_slot_next = 1'b1;
      end
    end

    // take the sequencer's releases
    if (header_release) begin
      header_busy_next = 1'b0;
    end
    if (bank_release) begin
      bank_free_next[release_bank] = 1'b1;
    end
  end

  assign config_data = head_data[79:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      pad <= 1'b0;
      prb_open <= 1'b0;
      prb_count <= 5'd0;
      prb_last <= 1'b0;
      fill_bank <= 1'b0;
      bank_free <= 2'b11;
      header_busy <= 1'b0;
      in_slot <= 1'b0;
    end else begin
      hold <= hold_next;
      pad <= pad_next;
      prb_open <= prb_open_next;
      prb_count <= prb_count_next;
      prb_last <= prb_last_next;
      fill_bank <= fill_bank_next;
      bank_free <= bank_free_next;
      header_busy <= header_busy_next;
      in_slot <= in_slot_next;
    end
  end

  // count malformed input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= 16'd0;
    end else if (count_error && error_count != 16'hffff) begin
      error_count <= error_count + 16'd1;
    end
  end

  // decide the next cycle's ready
  always_comb begin
    beats_seen = 6'(prb_count_next) + 6'(queue_count_next) + 6'(ready_q);
    last_beat_near = prb_open_next && prb_last_next && beats_seen >= 6'd24;
    room = 4'(queue_count_next) + 4'(ready_q) + 4'd1 <= 4'(DEPTH);
    no_bank = bank_free_next == 2'b00 && !(prb_open_next && prb_count_next[1:0] != 2'd0);
  end

  // Keep ready low after reset until the reset copies have passed the
  // spine and released the tiles, the last units that they reach.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake <= '0;
    end else if (!awake) begin
      wake <= wake + 1'b1;
    end
  end

  assign awake = wake == WAKE_BITS'(WAKE_CYCLES);

  // Hold ready low after a possible last beat of the slot, because the port
  // register cannot tell in time whether that beat was taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= awake && !hold_next && !pad_next && room && !last_beat_near && !no_bank;
    end
  end

  // The port's ready falls in the cycle in which rst_n falls, so that no beat is
  // transferred while the unpacker is in reset, the first reset edge included.
  assign smp_ready = ready_q && rst_n;

  // stage the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= emit || emit_header;
    end
  end

  always_ff @(posedge clk) begin
    if (emit || emit_header) begin
      stage_header <= emit_header;
      stage_bank <= fill_bank;
      stage_beat <= prb_count[1:0];
      stage_data <= emit_zero ? 144'd0 : head_data;
      stage_first <= prb_count[4:2] == 3'd0;
      stage_last <= prb_count[4:2] == 3'd5;
      stage_slot_end <= prb_last && prb_count == 5'd23;
    end
  end

  // find the subband of a header
  always_comb begin
    subband = 3'd0;
    for (int s = 0; s < SUBBANDS; s++) begin
      if (stage_data[136:128] >= start_prb[s]) begin
        subband = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      out_kind <= stage_header;
      out_bank <= stage_bank;
      out_beat <= stage_beat;
      out_data <= stage_header ? {13'd0, subband, stage_data[127:0]} : stage_data;
      out_first <= stage_first;
      out_last <= stage_last;
      out_slot_end <= stage_slot_end && !stage_header;
    end
  end

endmodule
