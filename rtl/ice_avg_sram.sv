// Averaged bank wrapper

module ice_avg_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  fakeram_256x64 memory (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

`ifndef SYNTHESIS
  // Check every access once the enable has first been seen low, so that the
  // unknown state before reset is not flagged.
  bit armed;

  always @(posedge clk) begin
    if (ce === 1'b0) begin
      armed <= 1'b1;
    end
    if (armed && (ce !== 1'b0 && (ce !== 1'b1 || $isunknown(we) || $isunknown(addr)))) begin
      $error("averaged bank: unknown enable or address");
    end
  end
`endif

endmodule
