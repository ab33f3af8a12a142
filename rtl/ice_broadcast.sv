// Spine distribution

module ice_broadcast
  import ice_pkg::*;
#(
  parameter int BAYS = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,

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

  logic         return_bank_release;
  logic         return_release_bank;
  logic         return_header_release;
  logic         return_slot_release;
  logic [15:0]  forward_error_count;
  logic [3:0]   forward_iterations;
  logic [3:0]   forward_forget;

  // carry the unpacker beats to the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trunk_valid <= 1'b0;
      centre_valid <= 1'b0;
    end else begin
      trunk_valid <= in_valid;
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

  // register each bay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bay_valid <= '0;
      bay_cmd_valid <= '0;
    end else begin
      for (int b = 0; b < BAYS; b++) begin
        bay_valid[b] <= merge_valid;
        bay_cmd_valid[b] <= cmd_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BAYS; b++) begin
      bay_kind[b] <= merge_kind;
      bay_bank[b] <= merge_bank;
      bay_beat[b] <= merge_beat;
      bay_data[b] <= merge_data;
      bay_cmd_op[b] <= cmd_op;
      bay_cmd_bank[b] <= cmd_bank;
      bay_cmd_subband[b] <= cmd_subband;
      bay_cmd_flags[b] <= cmd_flags;
      bay_cmd_exp_old[b] <= cmd_exp_old;
      bay_cmd_exp_new[b] <= cmd_exp_new;
      bay_cmd_k[b] <= cmd_k;
    end
  end

  // return the releases to the west end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_bank_release <= 1'b0;
      return_header_release <= 1'b0;
      return_slot_release <= 1'b0;
      west_bank_release <= 1'b0;
      west_header_release <= 1'b0;
      west_slot_release <= 1'b0;
    end else begin
      return_bank_release <= seq_bank_release;
      return_header_release <= seq_header_release;
      return_slot_release <= seq_slot_release;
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
    if (!rst_n) begin
      forward_error_count <= 16'd0;
      forward_iterations <= 4'd8;
      forward_forget <= 4'd4;
      centre_error_count <= 16'd0;
      centre_iterations <= 4'd8;
      centre_forget <= 4'd4;
    end else begin
      forward_error_count <= west_error_count;
      forward_iterations <= west_iterations;
      forward_forget <= west_forget;
      centre_error_count <= forward_error_count;
      centre_iterations <= forward_iterations;
      centre_forget <= forward_forget;
    end
  end

`ifndef SYNTHESIS
  // check that the normalizer never meets a sample beat
  always @(posedge clk) begin
    if (rst_n && vector_valid && centre_valid) begin
      $error("broadcast: normalizer beat met a sample beat at the centre");
    end
  end
`endif

endmodule
