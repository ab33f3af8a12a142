// Spine distribution

module ice_broadcast
  import ice_pkg::*;
#(
  parameter int BAYS = 6
) (
  input  logic                     clk,

  // reset copies of the west end, the trunk, the centre, the two halves and the bays
  input  logic                     west_reset_n,
  input  logic                     trunk_reset_n,
  input  logic                     centre_reset_n,
  input  logic [1:0]               half_reset_n,
  input  logic [BAYS-1:0]          bay_reset_n,

  // beats from the unpacker at the west end
  input  logic                     in_valid,
  input  logic                     in_kind,
  input  logic                     in_bank,
  input  logic [1:0]               in_beat,
  input  logic [143:0]             in_data,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic                     in_slot_end,

  // the same beats at the centre
  output logic                     centre_valid,
  output logic                     centre_kind,
  output logic                     centre_bank,
  output logic [1:0]               centre_beat,
  output logic [2:0]               centre_subband,
  output logic                     centre_first,
  output logic                     centre_last,
  output logic                     centre_slot_end,

  // vector beats from the normalizer
  input  logic                     vector_valid,
  input  logic                     vector_bank,
  input  logic [1:0]               vector_beat,
  input  logic [143:0]             vector_data,

  // commands from the sequencer
  input  logic                     cmd_valid,
  input  logic [2:0]               cmd_op,
  input  logic                     cmd_bank,
  input  logic [2:0]               cmd_subband,
  input  logic [1:0]               cmd_flags,
  input  logic [4:0]               cmd_exp_old,
  input  logic [4:0]               cmd_exp_new,
  input  logic [3:0]               cmd_k,

  // bay registers, each driving a north and a south tile
  output logic [BAYS-1:0]          bay_valid,
  output logic [BAYS-1:0]          bay_kind,
  output logic [BAYS-1:0]          bay_bank,
  output logic [BAYS-1:0][1:0]     bay_beat,
  output logic [BAYS-1:0][143:0]   bay_data,
  output logic [BAYS-1:0]          bay_cmd_valid,
  output logic [BAYS-1:0][2:0]     bay_cmd_op,
  output logic [BAYS-1:0]          bay_cmd_bank,
  output logic [BAYS-1:0][2:0]     bay_cmd_subband,
  output logic [BAYS-1:0][1:0]     bay_cmd_flags,
  output logic [BAYS-1:0][4:0]     bay_cmd_exp_old,
  output logic [BAYS-1:0][4:0]     bay_cmd_exp_new,
  output logic [BAYS-1:0][3:0]     bay_cmd_k,

  // releases from the sequencer to the unpacker
  input  logic                     seq_bank_release,
  input  logic                     seq_release_bank,
  input  logic                     seq_header_release,
  input  logic                     seq_slot_release,
  output logic                     west_bank_release,
  output logic                     west_release_bank,
  output logic                     west_header_release,
  output logic                     west_slot_release,

  // slot settings from the west end to the centre
  input  logic [15:0]              west_error_count,
  input  logic [3:0]               west_iterations,
  input  logic [3:0]               west_forget,
  output logic [15:0]              centre_error_count,
  output logic [3:0]               centre_iterations,
  output logic [3:0]               centre_forget
);

  localparam int HALF_BAYS = BAYS / 2;

  // trunk stage half way along the spine
  logic         trunk_valid;
  logic         trunk_kind;
  logic         trunk_bank;
  logic [1:0]   trunk_beat;
  logic [143:0] trunk_data;
  logic         trunk_first;
  logic         trunk_last;
  logic         trunk_slot_end;
  logic [143:0] centre_data;

  logic         merge_valid;
  logic         merge_kind;
  logic         merge_bank;
  logic [1:0]   merge_beat;
  logic [143:0] merge_data;

  // half stage, one register set for the bays on each side of the centre
  logic [1:0]          half_valid;
  logic [1:0]          half_kind;
  logic [1:0]          half_bank;
  logic [1:0][1:0]     half_beat;
  logic [1:0][143:0]   half_data;
  logic [1:0]          half_cmd_valid;
  logic [1:0][2:0]     half_cmd_op;
  logic [1:0]          half_cmd_bank;
  logic [1:0][2:0]     half_cmd_subband;
  logic [1:0][1:0]     half_cmd_flags;
  logic [1:0][4:0]     half_cmd_exp_old;
  logic [1:0][4:0]     half_cmd_exp_new;
  logic [1:0][3:0]     half_cmd_k;

  logic         return_bank_release;
  logic         return_release_bank;
  logic         return_header_release;
  logic         return_slot_release;
  logic [15:0]  forward_error_count;
  logic [3:0]   forward_iterations;
  logic [3:0]   forward_forget;

  // carry the unpacker beats to the centre
  always_ff @(posedge clk) begin
    if (!trunk_reset_n) begin
      trunk_valid <= 1'b0;
    end else begin
      trunk_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!centre_reset_n) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= trunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    trunk_kind <= in_kind;
    trunk_bank <= in_bank;
    trunk_beat <= in_beat;
    trunk_data <= in_data;
    trunk_first <= in_first;
    trunk_last <= in_last;
    trunk_slot_end <= in_slot_end;
    centre_kind <= trunk_kind;
    centre_bank <= trunk_bank;
    centre_beat <= trunk_beat;
    centre_data <= trunk_data;
    centre_first <= trunk_first;
    centre_last <= trunk_last;
    centre_slot_end <= trunk_slot_end;
  end

  assign centre_subband = centre_data[130:128];

  // merge the normalizer beats at the centre
  always_comb begin
    if (vector_valid) begin
      merge_valid = 1'b1;
      merge_kind = BCAST_WRITE;
      merge_bank = vector_bank;
      merge_beat = vector_beat;
      merge_data = vector_data;
    end else begin
      merge_valid = centre_valid;
      merge_kind = centre_kind;
      merge_bank = centre_bank;
      merge_beat = centre_beat;
      merge_data = centre_data;
    end
  end

  // Register beats and commands once more for each half of the spine. The
  // far bays lie about 300 um from the centre, too far for one cycle, and
  // the near bays take the same stage so that every tile sees a beat or a
  // command in the same cycle.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!half_reset_n[h]) begin
        half_valid[h] <= 1'b0;
        half_cmd_valid[h] <= 1'b0;
      end else begin
        half_valid[h] <= merge_valid;
        half_cmd_valid[h] <= cmd_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      half_kind[h] <= merge_kind;
      half_bank[h] <= merge_bank;
      half_beat[h] <= merge_beat;
      half_data[h] <= merge_data;
      half_cmd_op[h] <= cmd_op;
      half_cmd_bank[h] <= cmd_bank;
      half_cmd_subband[h] <= cmd_subband;
      half_cmd_flags[h] <= cmd_flags;
      half_cmd_exp_old[h] <= cmd_exp_old;
      half_cmd_exp_new[h] <= cmd_exp_new;
      half_cmd_k[h] <= cmd_k;
    end
  end

  // register each bay from its half
  always_ff @(posedge clk) begin
    for (int b = 0; b < BAYS; b++) begin
      if (!bay_reset_n[b]) begin
        bay_valid[b] <= 1'b0;
        bay_cmd_valid[b] <= 1'b0;
      end else begin
        bay_valid[b] <= half_valid[b / HALF_BAYS];
        bay_cmd_valid[b] <= half_cmd_valid[b / HALF_BAYS];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BAYS; b++) begin
      bay_kind[b] <= half_kind[b / HALF_BAYS];
      bay_bank[b] <= half_bank[b / HALF_BAYS];
      bay_beat[b] <= half_beat[b / HALF_BAYS];
      bay_data[b] <= half_data[b / HALF_BAYS];
      bay_cmd_op[b] <= half_cmd_op[b / HALF_BAYS];
      bay_cmd_bank[b] <= half_cmd_bank[b / HALF_BAYS];
      bay_cmd_subband[b] <= half_cmd_subband[b / HALF_BAYS];
      bay_cmd_flags[b] <= half_cmd_flags[b / HALF_BAYS];
      bay_cmd_exp_old[b] <= half_cmd_exp_old[b / HALF_BAYS];
      bay_cmd_exp_new[b] <= half_cmd_exp_new[b / HALF_BAYS];
      bay_cmd_k[b] <= half_cmd_k[b / HALF_BAYS];
    end
  end

  // Return the releases to the west end. A release sent just before the
  // sequencer's reset may reach the unpacker after its own reset, where it
  // frees only what that reset has freed.
  always_ff @(posedge clk) begin
    if (!trunk_reset_n) begin
      return_bank_release <= 1'b0;
      return_header_release <= 1'b0;
      return_slot_release <= 1'b0;
    end else begin
      return_bank_release <= seq_bank_release;
      return_header_release <= seq_header_release;
      return_slot_release <= seq_slot_release;
    end
  end

  always_ff @(posedge clk) begin
    if (!west_reset_n) begin
      west_bank_release <= 1'b0;
      west_header_release <= 1'b0;
      west_slot_release <= 1'b0;
    end else begin
      west_bank_release <= return_bank_release;
      west_header_release <= return_header_release;
      west_slot_release <= return_slot_release;
    end
  end

  always_ff @(posedge clk) begin
    return_release_bank <= seq_release_bank;
    west_release_bank <= return_release_bank;
  end

  // forward the slot settings to the centre
  always_ff @(posedge clk) begin
    if (!trunk_reset_n) begin
      forward_error_count <= 16'd0;
      forward_iterations <= 4'd8;
      forward_forget <= 4'd4;
    end else begin
      forward_error_count <= west_error_count;
      forward_iterations <= west_iterations;
      forward_forget <= west_forget;
    end
  end

  always_ff @(posedge clk) begin
    if (!centre_reset_n) begin
      centre_error_count <= 16'd0;
      centre_iterations <= 4'd8;
      centre_forget <= 4'd4;
    end else begin
      centre_error_count <= forward_error_count;
      centre_iterations <= forward_iterations;
      centre_forget <= forward_forget;
    end
  end

`ifndef SYNTHESIS
  // Arm the checks eight cycles after a reset, because gate-level runs start
  // from random register contents that no check should judge.
  int unsigned armed_cycles = 0;
  logic        checks_armed;

  always @(posedge clk) begin
    if (!centre_reset_n) begin
      armed_cycles <= 0;
    end else if (armed_cycles < 8) begin
      armed_cycles <= armed_cycles + 1;
    end
  end

  assign checks_armed = armed_cycles == 8;

  // check that the normalizer never meets a sample beat
  always @(posedge clk) begin
    if (checks_armed && vector_valid && centre_valid) begin
      $error("broadcast: normalizer beat met a sample beat at the centre");
    end
  end
`endif

endmodule
