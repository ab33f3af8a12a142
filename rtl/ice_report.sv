// Report packer

module ice_report
  import ice_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // divider results and the fields of the subband
  input  logic                        result_done,
  output logic                        result_take,
  input  logic [31:0]                 eigenvalue,
  input  logic [31:0]                 noise_floor,
  input  logic [31:0]                 trace,
  input  logic [2:0]                  subband,
  input  logic                        no_prb,
  input  logic                        no_history,
  input  logic [4:0]                  exponent,
  input  logic [3:0]                  iterations,
  input  logic [15:0]                 error_count,
  input  logic [15:0]                 slot_number,

  // normalizer results of an iterated subband
  input  logic [RECEIVERS-1:0][19:0]  eigenvector,
  input  logic [7:0]                  sh10,
  input  logic                        fallback,
  output logic                        vector_take,

  // report stream
  output logic                        rpt_valid,
  input  logic                        rpt_ready,
  output logic [63:0]                 rpt_data,
  output logic                        rpt_last
);

  localparam int BEATS = 14;

  logic [BEATS-1:0][63:0] words;
  logic [3:0]             remaining;
  logic                   advance;
  logic                   iterated;
  logic [BEATS-1:0][63:0] fresh;

  // Let rpt_ready enable the output register directly. The handshake
  // needs it in the same cycle.
  assign advance = !rpt_valid || rpt_ready;
  assign result_take = result_done && remaining == 4'd0;
  assign iterated = !no_history;
  assign vector_take = result_take && iterated;

  // lay out the fourteen beats
  always_comb begin
    fresh = '0;
    fresh[0][2:0] = subband;
    fresh[0][3] = no_prb;
    fresh[0][4] = no_history;
    fresh[0][5] = iterated && fallback;
    fresh[0][10:6] = exponent;
    fresh[0][14:11] = iterations;
    fresh[0][31:16] = error_count;
    fresh[0][47:32] = slot_number;
    fresh[1][31:0] = eigenvalue;
    fresh[1][63:32] = trace;
    fresh[2][31:0] = noise_floor;
    fresh[2][39:32] = iterated ? sh10 : 8'd0;
    for (int e = 0; e < RECEIVERS; e++) begin
      fresh[3 + e / 3][20 * (e % 3) +: 20] = iterated ? eigenvector[e] : 20'd0;
    end
  end

  // hold the report and shift a beat out at each transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 4'd0;
    end else if (result_take) begin
      remaining <= 4'(BEATS);
    end else if (advance && remaining != 4'd0) begin
      remaining <= remaining - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (result_take) begin
      words <= fresh;
    end else if (advance && remaining != 4'd0) begin
      for (int b = 0; b < BEATS - 1; b++) begin
        words[b] <= words[b + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else if (advance) begin
      rpt_valid <= remaining != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && remaining != 4'd0) begin
      rpt_data <= words[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_last <= 1'b0;
    end else if (advance) begin
      rpt_last <= remaining == 4'd1;
    end
  end

endmodule
