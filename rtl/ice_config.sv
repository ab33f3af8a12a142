// Configuration registers

module ice_config
  import ice_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // configuration beat from the unpacker
  input  logic                      write,
  input  logic [79:0]               data,
  output logic                      malformed,

  // first header of a slot
  input  logic                      activate,

  // configuration in effect
  output logic [SUBBANDS-1:0][8:0]  start_prb,
  output logic [3:0]                forget,
  output logic [3:0]                iterations
);

  logic                     pending_valid;
  logic [SUBBANDS-1:0][8:0] pending_start;
  logic [3:0]               pending_forget;
  logic [3:0]               pending_iterations;
  logic                     accept;

  // check the iteration count
  always_comb begin
    malformed = write && (data[79:76] == 4'd0 || data[79:76] > 4'd8);
    accept = write && !malformed;
  end

  // hold the latest good beat as pending
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (accept) begin
      pending_valid <= 1'b1;
    end else if (activate) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int s = 0; s < SUBBANDS; s++) begin
        pending_start[s] <= data[9*s +: 9];
      end
      pending_forget <= data[75:72];
      pending_iterations <= data[79:76];
    end
  end

  // take the pending configuration at the first header of a slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SUBBANDS; s++) begin
        start_prb[s] <= 9'(34 * s);
      end
      forget <= 4'd4;
      iterations <= 4'd8;
    end else if (activate && pending_valid) begin
      start_prb <= pending_start;
      forget <= pending_forget;
      iterations <= pending_iterations;
    end
  end

endmodule
