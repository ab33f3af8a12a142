// Eindhoven-ICE testbench top

`timescale 1ns/1ps

module ice_tb;

  real period_ns = 0.678168;
  logic clk = 1'b0;

  logic         rst_n;
  logic         smp_valid;
  logic         smp_ready;
  logic [1:0]   smp_kind;
  logic [143:0] smp_data;
  logic         rpt_valid;
  logic         rpt_ready;
  logic [63:0]  rpt_data;
  logic         rpt_last;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  ice_bench bench (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_kind  (smp_kind),
    .smp_data  (smp_data),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data),
    .rpt_last  (rpt_last),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  ice_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_ready (smp_ready),
    .smp_kind  (smp_kind),
    .smp_data  (smp_data),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data),
    .rpt_last  (rpt_last),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
