// Slot sequencer

module ice_sequencer
  import ice_pkg::*;
#(
  parameter int MACS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // sample beats passing the centre
  input  logic                      obs_valid,
  input  logic                      obs_kind,
  input  logic                      obs_bank,
  input  logic [1:0]                obs_beat,
  input  logic [2:0]                obs_subband,
  input  logic                      obs_first,
  input  logic                      obs_last,
  input  logic                      obs_slot_end,

  // settings of the current slot
  input  logic [3:0]                cfg_iterations,
  input  logic [3:0]                cfg_forget,
  input  logic [15:0]               error_count,

  // releases to the unpacker
  output logic                      bank_release,
  output logic                      release_bank,
  output logic                      header_release,
  output logic                      slot_release,

  // tile commands
  output logic                      cmd_valid,
  output logic [2:0]                cmd_op,
  output logic                      cmd_bank,
  output logic [2:0]                cmd_subband,
  output logic [1:0]                cmd_flags,
  output logic [4:0]                cmd_exp_old,
  output logic [4:0]                cmd_exp_new,
  output logic [3:0]                cmd_k,
  input  logic                      cmd_done,

  // reduced peaks
  input  logic                      red_valid,
  input  logic                      red_max,
  input  logic [2:0]                red_tag,
  input  logic [31:0]               red_value,

  // normalizer
  output logic                      norm_load_start,
  output logic                      norm_ones_start,
  output logic                      norm_iterate_start,
  output logic                      norm_iterate_last,
  output logic                      norm_target_bank,
  input  logic                      norm_rows_done,
  input  logic                      norm_vector_first,
  input  logic                      norm_busy,
  input  logic                      norm_result_valid,
  input  logic                      norm_result_release,

  // hand-off to the divider
  output logic                      handoff,
  output logic                      handoff_active,
  output logic [2:0]                handoff_subband,
  output logic                      handoff_no_prb,
  output logic [4:0]                handoff_exponent,
  output logic [3:0]                handoff_iterations,
  output logic [15:0]               handoff_error_count,
  output logic [15:0]               handoff_slot_number,
  input  logic                      divider_busy
);

  localparam int ELEMENT_SPACING = element_cycles(MACS);
  localparam int BANK_FREE = element_bank_free(MACS);
  localparam int AFTER_WRITE = iterate_after_write(MACS);
  localparam int VECTOR_BEATS = 4;

  // Path lengths in cycles: unpacker framing to tile pins, sequencer decision
  // to unpacker framing, sequencer decision to tile pins, normalizer beat
  // register to tile pins.
  localparam int BEAT_PATH = 5;
  localparam int RETURN_PATH = 3;
  localparam int COMMAND_PATH = 2;
  localparam int VECTOR_PATH = 1;
  localparam int RELEASE_WAIT = COMMAND_PATH + BANK_FREE - BEAT_PATH - RETURN_PATH;
  localparam int RELEASE_DELAY = RELEASE_WAIT > 1 ? RELEASE_WAIT : 1;
  localparam int HEADER_WAIT = COMMAND_PATH + HEADER_AFTER_FIRST - BEAT_PATH - RETURN_PATH;

  // Cycles from the centre register's last beat of an element to the ELEMENT
  // decision, and from the normalizer's first vector beat to the ITERATE or
  // SAVE decision. SAVE waits until the last beat has been written.
  localparam int ELEMENT_WAIT_RAW = 1 + ELEMENT_AFTER_WRITE - COMMAND_PATH;
  localparam int ELEMENT_WAIT = ELEMENT_WAIT_RAW > 1 ? ELEMENT_WAIT_RAW : 1;
  localparam int ITERATE_LEAD_RAW = VECTOR_PATH + VECTOR_BEATS - 1 + AFTER_WRITE - COMMAND_PATH;
  localparam int ITERATE_LEAD = ITERATE_LEAD_RAW > 0 ? ITERATE_LEAD_RAW : 0;
  localparam int SAVE_AFTER_WRITE = 2;
  localparam int SAVE_LEAD = VECTOR_PATH + VECTOR_BEATS - 1 + SAVE_AFTER_WRITE - COMMAND_PATH;

  typedef enum logic [3:0] {
    SAMPLE,
    DRAIN_READY,
    DRAIN_WAIT,
    PEAKS_WAIT,
    SUB_BEGIN,
    LOAD_WAIT,
    LOADED,
    ONES_WAIT,
    ITER_READY,
    ITER_RUN,
    TAIL,
    AHEAD_WAIT,
    SAVE_READY,
    SAVE_WAIT,
    SUB_NEXT,
    FINISH
  } state_t;

  state_t                   state;
  logic [2:0]               subband;
  logic [3:0]               iteration;
  logic                     iterate_bank;
  logic                     save_bank;
  logic                     ahead_loaded;
  logic                     update_busy;
  logic [3:0]               peak_count;
  logic [15:0]              slot_number;

  // per subband
  logic [SUBBANDS-1:0]      prb_seen;
  logic [SUBBANDS-1:0]      history;
  logic [SUBBANDS-1:0]      vector_stored;
  logic [SUBBANDS-1:0]      active;
  logic [SUBBANDS-1:0]      update_needed;
  logic [SUBBANDS-1:0][4:0] exponent;
  logic [SUBBANDS-1:0][4:0] exponent_new;

  // elements waiting in the sample banks
  logic [1:0]               element_ready;
  logic [1:0]               element_first;
  logic [1:0]               element_last;
  logic [1:0]               element_slot_end;
  logic [1:0][3:0]          element_age;
  logic                     issue_bank;
  logic [5:0]               element_gap;
  logic [1:0]               release_armed;
  logic [1:0][5:0]          release_timer;

  // vector beats from the normalizer
  logic                     vector_started;
  logic [3:0]               vector_age;
  logic                     iterate_vector_ready;
  logic                     save_vector_ready;

  // hand-off
  logic [3:0]               handoff_next;
  logic                     result_claimed;
  logic                     handing;

  logic                     element_go;
  logic                     next_active;
  logic [2:0]               next_subband;
  logic                     last_iteration;

  assign next_subband = subband + 3'd1;
  assign next_active = subband != 3'd7 && active[next_subband];
  assign last_iteration = iteration == cfg_iterations;

  // note the elements that the unpacker has completed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_ready <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (obs_valid && !obs_kind && obs_beat == 2'd3 && obs_bank == 1'(b)) begin
          element_ready[b] <= 1'b1;
        end else if (element_go && issue_bank == 1'(b)) begin
          element_ready[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (obs_valid && !obs_kind && obs_beat == 2'd3 && obs_bank == 1'(b)) begin
        element_first[b] <= obs_first;
        element_last[b] <= obs_last;
        element_slot_end[b] <= obs_slot_end;
        element_age[b] <= 4'd1;
      end else if (element_age[b] != 4'hf) begin
        element_age[b] <= element_age[b] + 4'd1;
      end
    end
  end

  assign element_go = state == SAMPLE && element_ready[issue_bank] && element_gap >= 6'(ELEMENT_SPACING) && element_age[issue_bank] >= 4'(ELEMENT_WAIT);

  // free a bank once the tiles have read its element
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_armed <= 2'b00;
      bank_release <= 1'b0;
    end else begin
      bank_release <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (element_go && issue_bank == 1'(b)) begin
          release_armed[b] <= 1'b1;
          release_timer[b] <= 6'(RELEASE_DELAY - 1);
        end else if (release_armed[b]) begin
          if (release_timer[b] == 6'd0) begin
            release_armed[b] <= 1'b0;
            bank_release <= 1'b1;
            release_bank <= 1'(b);
          end else begin
            release_timer[b] <= release_timer[b] - 6'd1;
          end
        end
      end
    end
  end

  // record the subbands that got a PRB
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_seen <= '0;
    end else if (slot_release) begin
      prb_seen <= '0;
    end else if (obs_valid && obs_kind) begin
      prb_seen[obs_subband] <= 1'b1;
    end
  end

  // track the normalizer's vector beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_started <= 1'b0;
      vector_age <= 4'd0;
    end else begin
      if (norm_iterate_start || norm_ones_start) begin
        vector_started <= 1'b0;
      end else if (norm_vector_first) begin
        vector_started <= 1'b1;
        vector_age <= 4'd1;
      end else if (vector_age != 4'hf) begin
        vector_age <= vector_age + 4'd1;
      end
    end
  end

  if (ITERATE_LEAD == 0) begin : iterate_at_first_beat
    assign iterate_vector_ready = vector_started || norm_vector_first;
  end else begin : iterate_after_first_beat
    assign iterate_vector_ready = vector_started && vector_age >= 4'(ITERATE_LEAD);
  end

  assign save_vector_ready = vector_started && vector_age >= 4'(SAVE_LEAD);

  // run the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SAMPLE;
      subband <= 3'd0;
      iteration <= 4'd0;
      issue_bank <= 1'b0;
      element_gap <= 6'h3f;
      ahead_loaded <= 1'b0;
      update_busy <= 1'b0;
      peak_count <= 4'd0;
      slot_number <= 16'd0;
      history <= '0;
      vector_stored <= '0;
      active <= '0;
      update_needed <= '0;
      exponent <= '0;
      cmd_valid <= 1'b0;
      header_release <= 1'b0;
      slot_release <= 1'b0;
      norm_load_start <= 1'b0;
      norm_ones_start <= 1'b0;
      norm_iterate_start <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      header_release <= 1'b0;
      slot_release <= 1'b0;
      norm_load_start <= 1'b0;
      norm_ones_start <= 1'b0;
      norm_iterate_start <= 1'b0;
      if (element_gap != 6'h3f) begin
        element_gap <= element_gap + 6'd1;
      end
      if (cmd_done && update_busy) begin
        update_busy <= 1'b0;
      end

      case (state)
        // issue an element as soon as its bank is written and the MACs are free
        SAMPLE: begin
          if (element_go) begin
            issue(OP_ELEMENT, issue_bank, 3'd0, {element_last[issue_bank], element_first[issue_bank]});
            issue_bank <= !issue_bank;
            element_gap <= 6'd1;
            header_release <= element_first[issue_bank];
            if (element_slot_end[issue_bank]) begin
              state <= DRAIN_READY;
            end
          end
        end
        DRAIN_READY: begin
          if (element_gap >= 6'(ELEMENT_SPACING)) begin
            issue(OP_DRAIN, 1'b0, 3'd0, 2'b00);
            state <= DRAIN_WAIT;
          end
        end
        DRAIN_WAIT: begin
          if (cmd_done) begin
            issue(OP_PEAKS, 1'b0, 3'd0, 2'b00);
            peak_count <= 4'd0;
            state <= PEAKS_WAIT;
          end
        end
        PEAKS_WAIT: begin
          if (red_valid && red_max) begin
            peak_count <= peak_count + 4'd1;
            if (peak_count == 4'(SUBBANDS - 1)) begin
              active <= prb_seen | history;
              update_needed <= prb_seen;
              subband <= 3'd0;
              state <= SUB_BEGIN;
            end
          end
        end

        // update and load a subband
        SUB_BEGIN: begin
          if (!active[subband]) begin
            state <= SUB_NEXT;
          end else if (!update_busy && update_needed[subband]) begin
            start_update(subband);
          end else if (!update_busy) begin
            issue(OP_LOAD, 1'b0, subband, {1'b0, vector_stored[subband]});
            norm_load_start <= 1'b1;
            iterate_bank <= 1'b0;
            state <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (cmd_done && !update_busy) begin
            state <= LOADED;
          end
        end
        LOADED: begin
          iteration <= 4'd1;
          if (vector_stored[subband]) begin
            state <= ITER_READY;
          end else if (!norm_busy) begin
            norm_ones_start <= 1'b1;
            norm_target_bank <= iterate_bank;
            state <= ONES_WAIT;
          end
        end
        ONES_WAIT: begin
          state <= ITER_READY;
        end

        // iterate with the normalizer turning each result around
        ITER_READY: begin
          if ((vector_stored[subband] && iteration == 4'd1 ? !norm_busy : iterate_vector_ready)
              && !(last_iteration && norm_result_valid)) begin
            issue(OP_ITERATE, iterate_bank, subband, 2'b00);
            norm_iterate_start <= 1'b1;
            norm_iterate_last <= last_iteration;
            norm_target_bank <= !iterate_bank;
            state <= ITER_RUN;
          end
        end
        ITER_RUN: begin
          if (norm_rows_done) begin
            iterate_bank <= !iterate_bank;
            if (last_iteration) begin
              save_bank <= !iterate_bank;
              state <= TAIL;
            end else begin
              iteration <= iteration + 4'd1;
              state <= ITER_READY;
            end
          end else if (!update_busy && next_active && update_needed[next_subband]) begin
            start_update(next_subband);
          end
        end

        // load the next subband behind the last turnaround, then save
        TAIL: begin
          if (!next_active) begin
            state <= SAVE_READY;
          end else if (!update_busy && update_needed[next_subband]) begin
            start_update(next_subband);
          end else if (!update_busy) begin
            issue(OP_LOAD, !save_bank, next_subband, {1'b0, vector_stored[next_subband]});
            norm_load_start <= 1'b1;
            state <= AHEAD_WAIT;
          end
        end
        AHEAD_WAIT: begin
          if (cmd_done && !update_busy) begin
            ahead_loaded <= 1'b1;
            state <= SAVE_READY;
          end
        end
        SAVE_READY: begin
          if (save_vector_ready && !update_busy) begin
            issue(OP_SAVE, save_bank, subband, 2'b00);
            state <= SAVE_WAIT;
          end
        end
        SAVE_WAIT: begin
          if (cmd_done && !update_busy) begin
            vector_stored[subband] <= 1'b1;
            state <= SUB_NEXT;
          end
        end
        SUB_NEXT: begin
          if (subband == 3'd7) begin
            state <= FINISH;
          end else begin
            subband <= next_subband;
            if (ahead_loaded) begin
              ahead_loaded <= 1'b0;
              iterate_bank <= !save_bank;
              state <= LOADED;
            end else begin
              state <= SUB_BEGIN;
            end
          end
        end

        // end the slot once every subband has been handed on
        FINISH: begin
          if (handoff_next == 4'd8 && !handing) begin
            slot_release <= 1'b1;
            slot_number <= slot_number + 16'd1;
            state <= SAMPLE;
          end
        end
        default: begin
          state <= SAMPLE;
        end
      endcase
    end
  end

  // record the exponents from the peaks
  always_ff @(posedge clk) begin
    if (state == PEAKS_WAIT && red_valid && red_max) begin
      exponent_new[red_tag] <= exponent_of(red_value);
    end
  end

  // hand each subband's results to the divider in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_next <= 4'd8;
      result_claimed <= 1'b0;
      handoff <= 1'b0;
    end else begin
      handoff <= 1'b0;
      if (state == PEAKS_WAIT && red_valid && red_max && peak_count == 4'(SUBBANDS - 1)) begin
        handoff_next <= 4'd0;
      end else if (handing) begin
        handoff_next <= handoff_next + 4'd1;
        handoff <= 1'b1;
      end
      if (handing && active[handoff_next[2:0]]) begin
        result_claimed <= 1'b1;
      end else if (norm_result_release) begin
        result_claimed <= 1'b0;
      end
    end
  end

  always_comb begin
    handing = 1'b0;
    if (handoff_next != 4'd8 && !divider_busy && !handoff) begin
      if (!active[handoff_next[2:0]]) begin
        handing = 1'b1;
      end else if (norm_result_valid && !result_claimed) begin
        handing = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handing) begin
      handoff_active <= active[handoff_next[2:0]];
      handoff_subband <= handoff_next[2:0];
      handoff_no_prb <= !prb_seen[handoff_next[2:0]];
      handoff_exponent <= exponent[handoff_next[2:0]];
      handoff_iterations <= active[handoff_next[2:0]] ? cfg_iterations : 4'd0;
      handoff_error_count <= error_count;
      handoff_slot_number <= slot_number;
    end
  end

  // put one command in the register
  task automatic issue(input logic [2:0] op, input logic bank, input logic [2:0] target, input logic [1:0] flags);
    cmd_valid <= 1'b1;
    cmd_op <= op;
    cmd_bank <= bank;
    cmd_subband <= target;
    cmd_flags <= flags;
    cmd_exp_old <= 5'd0;
    cmd_exp_new <= 5'd0;
    cmd_k <= 4'd0;
  endtask

  task automatic start_update(input logic [2:0] target);
    cmd_valid <= 1'b1;
    cmd_op <= OP_UPDATE;
    cmd_bank <= 1'b0;
    cmd_subband <= target;
    cmd_flags <= {1'b0, !history[target]};
    cmd_exp_old <= exponent[target];
    cmd_exp_new <= exponent_new[target];
    cmd_k <= cfg_forget;
    update_busy <= 1'b1;
    update_needed[target] <= 1'b0;
    history[target] <= 1'b1;
    exponent[target] <= exponent_new[target];
  endtask

  function automatic logic [4:0] exponent_of(input logic [31:0] peak);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (peak[i]) begin
        length = 6'(i + 1);
      end
    end
    return length > 6'd15 ? 5'(length - 6'd15) : 5'd0;
  endfunction

`ifndef SYNTHESIS
  // check the path lengths against the tile's header window
  initial begin
    if (HEADER_WAIT > 0) begin
      $error("sequencer: a header could reach the tiles %0d cycles early", HEADER_WAIT);
    end
  end

  // check the sequencer's own rules
  always @(posedge clk) begin
    if (rst_n && release_armed == 2'b11 && release_timer[0] == 6'd0 && release_timer[1] == 6'd0) begin
      $error("sequencer: both banks released in one cycle");
    end
    if (rst_n && cmd_done && !update_busy && !(state inside {DRAIN_WAIT, LOAD_WAIT, AHEAD_WAIT, SAVE_WAIT})) begin
      $error("sequencer: command done with no command outstanding");
    end
  end
`endif

endmodule
