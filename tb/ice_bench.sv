// Eindhoven-ICE testbench

`timescale 1ns/1ps

module ice_bench (
  input  logic         clk,
  output logic         rst_n,
  output logic         smp_valid,
  input  logic         smp_ready,
  output logic [1:0]   smp_kind,
  output logic [143:0] smp_data,
  input  logic         rpt_valid,
  output logic         rpt_ready,
  input  logic [63:0]  rpt_data,
  input  logic         rpt_last,
  output logic         scan_en,
  output logic [15:0]  scan_in,
  input  logic [15:0]  scan_out
);

  localparam int STIMULUS_DEPTH = 16384;
  localparam int REPORT_DEPTH = 8192;
  localparam int REPORT_BEATS = 14;
  localparam int SLOT_BEATS = 8 * REPORT_BEATS;
  localparam int PRB_DATA_BEATS = 24;
  localparam int PRB_ELEMENTS = 6;
  localparam int WARMUP_PRBS = 4;
  localparam int MAX_SLOTS = 1024;
  localparam int RESET_CYCLES = 10;
  localparam int SETTLE_CYCLES = 8;
  localparam int REPORT_RESET_EDGES = 3;
  localparam int TAIL_CYCLES = 1500;
  localparam int PROGRESS_LIMIT = 30000;
  localparam int RUN_LIMIT = 500000;
  localparam int ERROR_LIMIT = 10;

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;

  // run options
  string test = "workload";
  string cases = "tests/cases";
  int unsigned seed = 1;
  bit random_handshakes = 1'b0;

  // case files
  logic [147:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [67:0]  expected [0:REPORT_DEPTH-1];
  int stimulus_count = 0;
  int report_count = 0;
  int stimulus_next = 0;

  // run state
  int cycle = 0;
  int errors = 0;
  string first_error = "";
  int last_accept = 0;
  int last_progress = 0;
  bit pausing = 1'b0;
  bit offered = 1'b0;
  bit smp_taken = 1'b0;

  // input framing
  bit prb_open = 1'b0;
  bit prb_last = 1'b0;
  int prb_beats = 0;
  int prb_in_slot = 0;
  int warm_cycle = 0;
  int slots_ended = 0;
  bit slot_closing = 1'b0;
  int report_due = 0;
  int slot_end_cycle [0:MAX_SLOTS-1];
  int slot_due [0:MAX_SLOTS-1];
  int element_count = 0;
  real element_worst = 0.0;

  // report checking
  int consumed = 0;
  int beat_in_report = 0;
  int latency_slot = 0;
  int latency_worst = -1;
  int reset_edges = 0;
  bit reset_acted = 1'b0;
  int cut_cycle = -1;
  int quiet_end = -1;
  bit holding = 1'b0;
  logic [63:0] held_data;
  logic held_last;

  // failure reporting

  task automatic finish_fail(input string reason);
    $error("BENCH FAIL %s", reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  task automatic record_error(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    $display("[cycle %0d] %s", cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_fail($sformatf("stopped after %0d errors in case %s, first: %s", errors, test, first_error));
  endtask

  function automatic string beat_name(input int index);
    return $sformatf("report beat %0d (slot %0d of the case, subband %0d, beat %0d)", index,
                     index / SLOT_BEATS, (index % SLOT_BEATS) / REPORT_BEATS, index % REPORT_BEATS);
  endfunction

  // case loading

  task automatic load_case();
    string stimulus_file;
    string report_file;
    stimulus_file = {cases, "/", test, ".stim"};
    report_file = {cases, "/", test, ".rpt"};

    // fill with an invalid word so that short or missing files show
    foreach (stimulus[i])
      stimulus[i] = '1;
    foreach (expected[i])
      expected[i] = '1;
    $readmemh(stimulus_file, stimulus);
    $readmemh(report_file, expected);

    if ($isunknown(stimulus[0]) || stimulus[0] >= STIMULUS_DEPTH - 1 || stimulus[0] == 0)
      finish_fail($sformatf("cannot read %s or its word count", stimulus_file));
    if ($isunknown(expected[0]) || expected[0] >= REPORT_DEPTH - 1)
      finish_fail($sformatf("cannot read %s or its word count", report_file));
    stimulus_count = int'(stimulus[0]);
    report_count = int'(expected[0]);

    // check every word against its count
    for (int i = 1; i <= stimulus_count; i++)
      if ($isunknown(stimulus[i]) || stimulus[i][147:146] > 2'd1)
        finish_fail($sformatf("%s word %0d is missing or has no valid operation", stimulus_file, i));
    if (stimulus[stimulus_count + 1] !== '1)
      finish_fail($sformatf("%s holds more than %0d words", stimulus_file, stimulus_count));
    for (int i = 1; i <= report_count; i++)
      if ($isunknown(expected[i]) || expected[i][67:66] > 2'd1 || expected[i][65])
        finish_fail($sformatf("%s word %0d is missing or has no valid type", report_file, i));
    if (expected[report_count + 1] !== '1)
      finish_fail($sformatf("%s holds more than %0d words", report_file, report_count));
  endtask

  // sample stream driver

  // The driver acts on the falling edge and reads what the monitors caught on the rising one, to avoid
  // racing the design's own registers at the sampling edge.

  function automatic logic [143:0] random_data();
    return 144'({$urandom, $urandom, $urandom, $urandom, $urandom});
  endfunction

  task automatic offer(input logic [147:0] word);
    if (word[147:146] == 2'd0) begin
      smp_valid = 1'b1;
      smp_kind = word[145:144];
      smp_data = word[143:0];
      offered = 1'b1;
    end else begin
      smp_valid = 1'b0;
    end
  endtask

  task automatic send_beat(input logic [147:0] word);
    int gap;

    // insert a random gap with junk on the bus
    if (random_handshakes && !offered && $urandom_range(99, 0) < 30) begin
      gap = ($urandom_range(99, 0) < 5) ? $urandom_range(100, 20) : $urandom_range(6, 1);
      repeat (gap) begin
        smp_valid = 1'b0;
        smp_kind = 2'($urandom);
        smp_data = random_data();
        @(negedge clk);
      end
    end

    // hold the beat until it is taken
    offer(word);
    do
      @(negedge clk);
    while (!smp_taken);
    offered = 1'b0;
    smp_valid = 1'b0;
  endtask

  task automatic apply_reset(input logic [147:0] word);
    int low_cycles;
    int delay;
    low_cycles = (word[15:0] == 16'd0) ? 1 : int'(word[15:0]);
    delay = int'(word[47:32]);
    smp_valid = 1'b0;

    // wait for the reports, or for the delay after the last beat
    if (word[16] == 1'b0) begin
      while (consumed < report_due)
        @(negedge clk);
      $display("[cycle %0d] reset for %0d cycles after %0d report beats", cycle, low_cycles, consumed);
    end else begin
      pausing = 1'b1;
      while (cycle < last_accept + delay)
        @(negedge clk);
      $display("[cycle %0d] reset for %0d cycles, %0d cycles after the last beat", cycle, low_cycles,
               cycle - last_accept);
    end

    // keep the next beat offered across the reset
    rst_n = 1'b0;
    if (stimulus_next < stimulus_count)
      offer(stimulus[stimulus_next + 1]);
    repeat (low_cycles)
      @(negedge clk);
    rst_n = 1'b1;
    pausing = 1'b0;
  endtask

  initial begin : drive
    bit ready_seen;

    // read options and the case
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    if ($value$plusargs("seed=%d", seed) || test == "backpressure")
      random_handshakes = 1'b1;
    if (test == "workload")
      random_handshakes = 1'b0;
    load_case();
    $display("case %s: %0d stimulus words, %0d report beats", test, stimulus_count, report_count);
    if (random_handshakes) begin
      $display("random gaps and stalls from seed %0d", seed);
      void'($urandom(seed));
    end

    // reset with the first beat already offered
    // Hold the design's assertions off until the reset has reached every unit,
    // because the gate-level runs start from random register contents.
    $assertoff;
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_kind = 2'd0;
    smp_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    offer(stimulus[1]);
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        repeat (SETTLE_CYCLES)
          @(negedge clk);
        $asserton;
      end
    join_none

    // play the stimulus
    for (stimulus_next = 1; stimulus_next <= stimulus_count; stimulus_next++) begin
      if (stimulus[stimulus_next][147:146] == 2'd0)
        send_beat(stimulus[stimulus_next]);
      else
        apply_reset(stimulus[stimulus_next]);
    end
    smp_valid = 1'b0;
    $display("[cycle %0d] stimulus sent, %0d slots ended", cycle, slots_ended);

    // wait for the last report, then watch for stray beats
    while (consumed < report_count)
      @(negedge clk);
    $display("[cycle %0d] all %0d report beats received", cycle, report_count);
    ready_seen = 1'b0;
    repeat (TAIL_CYCLES) begin
      @(negedge clk);
      if (smp_ready === 1'b1)
        ready_seen = 1'b1;
    end
    if (!ready_seen)
      record_error($sformatf("smp_ready stays low for %0d cycles after the last report", TAIL_CYCLES));
    if (report_due != report_count)
      record_error($sformatf("the stimulus ends %0d slots (%0d report beats) but the case lists %0d",
                             slots_ended, report_due, report_count));

    // print the figures
    if (test == "workload") begin
      if (element_count == 0)
        record_error("no slot long enough to measure element_cycles");
      else
        $display("FIGURE element_cycles %.2f", element_worst);
      if (latency_worst < 0)
        record_error("no slot to measure report_latency_cycles");
      else
        $display("FIGURE report_latency_cycles %0d", latency_worst);
    end
    $display("FIGURE cycles %0d", cycle);

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      finish_fail($sformatf("%0d errors in case %s, first: %s", errors, test, first_error));
    end
  end

  // report stream stalls
  initial begin : stall_reports
    int pick;
    int length;
    rpt_ready = 1'b1;
    @(negedge clk);
    if (random_handshakes) begin
      void'($urandom(seed + 7919));
      forever begin
        rpt_ready = 1'b1;
        repeat ($urandom_range(40, 1))
          @(negedge clk);

        // mostly short stalls, some long enough to fill the report buffer
        pick = $urandom_range(99, 0);
        if (pick < 70)
          length = $urandom_range(8, 1);
        else if (pick < 95)
          length = $urandom_range(150, 9);
        else
          length = $urandom_range(1200, 400);
        rpt_ready = 1'b0;
        repeat (length)
          @(negedge clk);
      end
    end
  end

  // cycle count and watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n !== 1'b1 || pausing || (smp_valid && smp_ready === 1'b1) || (rpt_valid === 1'b1 && rpt_ready))
      last_progress <= cycle;
    if (cycle - last_progress > PROGRESS_LIMIT)
      finish_fail($sformatf("watchdog: no transfer for %0d cycles in case %s, %0d of %0d stimulus words sent, %0d of %0d report beats received",
                            PROGRESS_LIMIT, test, stimulus_next - 1, stimulus_count, consumed, report_count));
    if (cycle > RUN_LIMIT)
      finish_fail($sformatf("watchdog: run longer than %0d cycles", RUN_LIMIT));
  end

  // input framing

  task automatic close_prb();
    real per_element;
    prb_open = 1'b0;
    prb_in_slot++;
    if (prb_in_slot == WARMUP_PRBS)
      warm_cycle = cycle;
    if (prb_last) begin
      if (slots_ended < MAX_SLOTS) begin
        slot_end_cycle[slots_ended] = cycle;
        slot_due[slots_ended] = report_due + SLOT_BEATS;
      end
      report_due <= report_due + SLOT_BEATS;

      // steady-state element rate of this slot
      if (prb_in_slot > WARMUP_PRBS + 1) begin
        per_element = real'(cycle - warm_cycle) / real'((prb_in_slot - WARMUP_PRBS) * PRB_ELEMENTS);
        element_count++;
        if (per_element > element_worst)
          element_worst = per_element;
        $display("[cycle %0d] slot %0d ended after %0d PRBs, %.2f cycles per element", cycle, slots_ended,
                 prb_in_slot, per_element);
      end else begin
        $display("[cycle %0d] slot %0d ended after %0d PRBs", cycle, slots_ended, prb_in_slot);
      end
      slots_ended++;
      prb_in_slot = 0;
    end
  endtask

  always @(posedge clk) begin
    smp_taken = rst_n === 1'b1 && smp_valid && smp_ready === 1'b1;

    // the post-slot sequence holds off the stream from the next cycle on
    if (slot_closing && rst_n === 1'b1 && smp_ready !== 1'b0)
      record_error($sformatf("smp_ready is %b in the cycle after the last data beat of slot %0d", smp_ready,
                             slots_ended - 1));
    slot_closing = 1'b0;

    if (rst_n !== 1'b1) begin
      prb_open = 1'b0;
      prb_in_slot = 0;
    end else if (smp_taken) begin
      last_accept = cycle;
      if (smp_kind == KIND_DATA && prb_open) begin
        prb_beats++;
        if (prb_beats == PRB_DATA_BEATS) begin
          slot_closing = prb_last;
          close_prb();
        end
      end else if (smp_kind == KIND_HEADER) begin
        if (prb_open)
          close_prb();
        prb_open = 1'b1;
        prb_last = smp_data[141];
        prb_beats = 0;
      end
    end
  end

  // report checking

  task automatic settle_at_reset();
    int cut;
    int missing;
    cut = 0;
    missing = 0;
    while (consumed < report_due) begin
      if (expected[consumed + 1][67:66] == 2'd1)
        cut++;
      else
        missing++;
      consumed++;
    end
    if (missing > 0)
      record_error($sformatf("%0d report beats missing at reset, up to %s", missing, beat_name(consumed - 1)));
    if (cut > 0)
      $display("[cycle %0d] reset cut off the last %0d beats of a slot", cycle, cut);
    while (latency_slot < slots_ended && latency_slot < MAX_SLOTS && slot_due[latency_slot] <= consumed)
      latency_slot++;
  endtask

  task automatic take_beat();
    logic [64:0] want;
    logic [64:0] got;
    int latency;
    got = {rpt_last, rpt_data};

    if (consumed >= report_count) begin
      record_error($sformatf("report beat %0d beyond the %0d expected: last %b data %h", consumed, report_count,
                             rpt_last, rpt_data));
      return;
    end
    if (consumed >= report_due)
      record_error($sformatf("%s arrived before its slot ended", beat_name(consumed)));

    // compare with the model
    want = expected[consumed + 1][64:0];
    if (got !== want)
      record_error($sformatf("case %s %s: expected last %b data %h, got last %b data %h (bits %h differ)", test,
                             beat_name(consumed), want[64], want[63:0], got[64], got[63:0],
                             want[63:0] ^ got[63:0]));
    if (rpt_last !== (beat_in_report == REPORT_BEATS - 1))
      record_error($sformatf("rpt_last is %b on beat %0d of a report", rpt_last, beat_in_report));

    // advance and time the slot
    consumed++;
    beat_in_report = (beat_in_report + 1) % REPORT_BEATS;
    if (latency_slot < slots_ended && latency_slot < MAX_SLOTS && slot_due[latency_slot] == consumed) begin
      latency = cycle - slot_end_cycle[latency_slot];
      $display("[cycle %0d] reports of slot %0d complete, %0d cycles after its last data beat", cycle,
               latency_slot, latency);
      if (latency > latency_worst)
        latency_worst = latency;
      latency_slot++;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin

      // No beat may be taken while rst_n is low, the first edge included. The reset reaches the
      // report port at edge 3, counted from the first edge with rst_n low. Up to that edge the
      // report being sent can still offer beats, and a beat taken then belongs to it.
      if (smp_ready !== 1'b0)
        record_error($sformatf("smp_ready is %b during reset, at reset edge %0d", smp_ready, reset_edges + 1));
      if (reset_edges == 0 && cut_cycle < 0)
        cut_cycle = cycle + REPORT_RESET_EDGES - 1;
      quiet_end = cycle + REPORT_RESET_EDGES;
      reset_edges++;
      reset_acted = 1'b1;
      holding = 1'b0;
      if (rpt_valid === 1'b1 && rpt_ready && cut_cycle >= 0 && consumed < report_due)
        take_beat();
    end else if (reset_acted) begin

      // first cycle after reset
      if (reset_edges > 0 && smp_ready !== 1'b0)
        record_error($sformatf("smp_ready is %b in the cycle after reset", smp_ready));
      reset_edges = 0;

      // handshake signals
      if ($isunknown(smp_ready))
        record_error("smp_ready is unknown");
      if ($isunknown(rpt_valid))
        record_error("rpt_valid is unknown");

      // held beat
      if (holding && (rpt_valid !== 1'b1 || rpt_data !== held_data || rpt_last !== held_last))
        record_error($sformatf("stalled report beat changed: valid %b last %b data %h, held last %b data %h",
                               rpt_valid, rpt_last, rpt_data, held_last, held_data));
      if (rpt_valid === 1'b1 && rpt_ready)
        take_beat();
      holding = rpt_valid === 1'b1 && !rpt_ready;
      held_data = rpt_data;
      held_last = rpt_last;
    end

    // Cut the report at edge 3, also when a reset of one or two cycles has already ended.
    // rpt_valid is then low to the end of cycle 3 after reset.
    if (cut_cycle >= 0 && cycle == cut_cycle) begin
      settle_at_reset();
      cut_cycle = -1;
      holding = 1'b0;
      beat_in_report = 0;
    end else if (cut_cycle < 0 && cycle <= quiet_end && rpt_valid !== 1'b0) begin
      record_error($sformatf("rpt_valid is %b after reset edge 3, before the end of cycle 3 after reset", rpt_valid));
    end
  end

endmodule
