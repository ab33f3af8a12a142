// Four-state reset bench of ice_top

`timescale 1ns/1ps

module xprop_top_bench;

  localparam real PERIOD_NS = 0.678168;
  localparam int REPORT_BEATS = 14;
  localparam int SLOT_BEATS = 8 * REPORT_BEATS;
  localparam int DATA_BEATS = 24;
  localparam int RUN_LIMIT = 60000;
  localparam int ERROR_LIMIT = 10;

  // PRBs of each slot: subband 0 and 3 in the first, 3 and 5 in the second
  localparam int SLOTS = 2;
  localparam int PRBS = 2;
  localparam int PRB_INDEX [SLOTS][PRBS] = '{'{5, 110}, '{120, 180}};

  logic         clk = 1'b0;
  logic         rst_n;
  logic         smp_valid;
  logic         smp_ready;
  logic [1:0]   smp_kind;
  logic [143:0] smp_data;
  logic         rpt_valid;
  logic         rpt_ready;
  logic [63:0]  rpt_data;
  logic         rpt_last;
  logic [15:0]  scan_out;

  int reset_cycles = 10;
  int settle_edges = 6;

  // the reset reaches the report port at the third edge
  localparam int REPORT_RESET_EDGES = 3;
  int cycle = 0;
  int reset_edges = 0;
  int errors = 0;
  int beats = 0;
  bit judging = 1'b0;
  bit taken = 1'b0;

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
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // The reset reaches the tiles through the spine's registers, so their state is known only after the sixth edge
  // (settle_edges). Hold the design's assertions off until then, since with a one-cycle
  // reset they would sample the unknown state before it.
  initial begin
    void'($value$plusargs("settle_edges=%d", settle_edges));
    $assertoff(0, dut);
    repeat (settle_edges)
      @(posedge clk);
    @(negedge clk);
    $asserton(0, dut);
  end

  task automatic fail(input string message);
    errors++;
    $display("[cycle %0d] %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $error("XPROP FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  // drive a beat until it is taken
  task automatic send(input logic [1:0] kind, input logic [143:0] data);
    smp_valid = 1'b1;
    smp_kind = kind;
    smp_data = data;
    do
      @(negedge clk);
    while (!taken);
    smp_valid = 1'b0;
  endtask

  // acceptance at the last rising edge
  always @(posedge clk)
    taken = rst_n === 1'b1 && smp_valid && smp_ready === 1'b1;

  function automatic logic [143:0] header(input int prb, input bit last);
    logic [143:0] data = '0;
    for (int r = 0; r < 32; r++)
      data[4*r +: 4] = 4'($urandom_range(7, 0));
    data[136:128] = 9'(prb);
    data[141] = last;
    return data;
  endfunction

  // outputs that must be known once reset has acted
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) begin
      reset_edges++;
      if (reset_edges >= 2 && smp_ready !== 1'b0)
        fail($sformatf("smp_ready %b in cycle %0d of reset", smp_ready, reset_edges));
      if (reset_edges >= REPORT_RESET_EDGES + 1 && rpt_valid !== 1'b0)
        fail($sformatf("rpt_valid %b in cycle %0d of reset", rpt_valid, reset_edges));
      if (reset_edges >= REPORT_RESET_EDGES + 1 && $isunknown(rpt_last))
        fail($sformatf("rpt_last %b in cycle %0d of reset", rpt_last, reset_edges));
    end else if (judging) begin
      // A reset shorter than three cycles still reaches the report port at its third edge
      reset_edges++;
      if ($isunknown(smp_ready) || reset_edges > REPORT_RESET_EDGES && $isunknown({rpt_valid, rpt_last}))
        fail($sformatf("unknown control output: smp_ready %b rpt_valid %b rpt_last %b", smp_ready, rpt_valid,
                       rpt_last));
      if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
        if ($isunknown(rpt_data))
          fail($sformatf("report beat %0d has unknown bits: %h", beats, rpt_data));
        if (rpt_last !== (beats % REPORT_BEATS == REPORT_BEATS - 1))
          fail($sformatf("rpt_last %b on report beat %0d", rpt_last, beats));
        beats++;
      end
    end
  end

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    $display("xprop: ice_top from an unknown state, reset for %0d cycles", reset_cycles);

    // reset from power-up, with the other inputs unknown
    rst_n = 1'b0;
    smp_valid = 1'bx;
    smp_kind = 'x;
    smp_data = 'x;
    rpt_ready = 1'bx;
    repeat (reset_cycles)
      @(negedge clk);
    rst_n = 1'b1;
    smp_valid = 1'b0;
    rpt_ready = 1'b1;
    judging = 1'b1;

    // slots with some subbands empty, reports stalled now and then
    fork
      forever begin
        @(negedge clk);
        rpt_ready = $urandom_range(9, 0) != 0;
      end
    join_none
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int prb = 0; prb < PRBS; prb++) begin
        send(2'd1, header(PRB_INDEX[slot][prb], prb == PRBS - 1));
        for (int beat = 0; beat < DATA_BEATS; beat++)
          send(2'd0, 144'({$urandom, $urandom, $urandom, $urandom, $urandom}));
      end
      $display("[cycle %0d] slot %0d sent", cycle, slot);
    end

    // wait for every report
    while (beats < SLOTS * SLOT_BEATS && cycle < RUN_LIMIT)
      @(negedge clk);
    if (beats < SLOTS * SLOT_BEATS)
      fail($sformatf("%0d of %0d report beats by cycle %0d", beats, SLOTS * SLOT_BEATS, cycle));
    else
      $display("[cycle %0d] all %0d report beats taken, none unknown", cycle, beats);
    repeat (100)
      @(negedge clk);

    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
