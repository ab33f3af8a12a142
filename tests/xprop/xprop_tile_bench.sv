// Four-state reset bench of ice_tile

`timescale 1ns/1ps

module xprop_tile_bench;

  import ice_pkg::*;

  localparam real PERIOD_NS = 0.678168;
  localparam int ELEMENTS = 6;
  localparam int PRBS = 2;
  localparam int SLOTS = 2;
  localparam int ERROR_LIMIT = 10;
  localparam int WAIT_LIMIT = 200;

  // subbands of each slot's PRBs: subband 1 is left empty in the second slot
  localparam int PRB_SUBBAND [SLOTS][PRBS] = '{'{0, 1}, '{0, 2}};

  logic         clk = 1'b0;
  logic         rst_n;
  logic [3:0]   tile_index;
  logic [3:0]   scan_out;
  logic         bcast_valid;
  logic         bcast_kind;
  logic         bcast_bank;
  logic [1:0]   bcast_beat;
  logic [143:0] bcast_data;
  logic         cmd_valid;
  logic [2:0]   cmd_op;
  logic         cmd_bank;
  logic [2:0]   cmd_subband;
  logic [1:0]   cmd_flags;
  logic [4:0]   cmd_exp_old;
  logic [4:0]   cmd_exp_new;
  logic [3:0]   cmd_k;
  logic         cmd_done;
  logic         part_valid;
  logic         part_max;
  logic [4:0]   part_tag;
  logic [63:0]  part_data;
  logic         slot_ce;
  logic         slot_we;
  logic [7:0]   slot_addr;
  logic [127:0] slot_wdata;
  logic [127:0] slot_rdata;
  logic         avg_ce;
  logic         avg_we;
  logic [7:0]   avg_addr;
  logic [63:0]  avg_wdata;
  logic [63:0]  avg_rdata;

  int reset_cycles = 10;
  int settle_edges = 2;
  int tile = 0;
  int cycle = 0;
  int reset_edge = -1;
  int errors = 0;
  int parts = 0;
  int dones = 0;
  bit updated [SUBBANDS];
  bit saved [SUBBANDS];

  ice_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tile_index  (tile_index),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .bcast_valid (bcast_valid),
    .bcast_kind  (bcast_kind),
    .bcast_bank  (bcast_bank),
    .bcast_beat  (bcast_beat),
    .bcast_data  (bcast_data),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_bank    (cmd_bank),
    .cmd_subband (cmd_subband),
    .cmd_flags   (cmd_flags),
    .cmd_exp_old (cmd_exp_old),
    .cmd_exp_new (cmd_exp_new),
    .cmd_k       (cmd_k),
    .cmd_done    (cmd_done),
    .part_valid  (part_valid),
    .part_max    (part_max),
    .part_tag    (part_tag),
    .part_data   (part_data),
    .slot_ce     (slot_ce),
    .slot_we     (slot_we),
    .slot_addr   (slot_addr),
    .slot_wdata  (slot_wdata),
    .slot_rdata  (slot_rdata),
    .avg_ce      (avg_ce),
    .avg_we      (avg_we),
    .avg_addr    (avg_addr),
    .avg_wdata   (avg_wdata),
    .avg_rdata   (avg_rdata)
  );

  ice_slot_sram slot_bank (
    .clk   (clk),
    .ce    (slot_ce),
    .we    (slot_we),
    .addr  (slot_addr),
    .wdata (slot_wdata),
    .rdata (slot_rdata)
  );

  ice_avg_sram averaged_bank (
    .clk   (clk),
    .ce    (avg_ce),
    .we    (avg_we),
    .addr  (avg_addr),
    .wdata (avg_wdata),
    .rdata (avg_rdata)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // The tile registers its reset, so its state is known only after the second edge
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

  // The tile's outputs are judged once its state is known.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0 && reset_edge < 0)
      reset_edge = cycle;
    if (reset_edge >= 0 && cycle >= reset_edge + settle_edges) begin
      if ($isunknown({cmd_done, part_valid, slot_ce, avg_ce}))
        fail($sformatf("unknown control output: cmd_done %b part_valid %b slot_ce %b avg_ce %b", cmd_done,
                       part_valid, slot_ce, avg_ce));
      if (slot_ce === 1'b1 && $isunknown({slot_we, slot_addr}))
        fail($sformatf("slot bank access with we %b address %h", slot_we, slot_addr));
      if (avg_ce === 1'b1 && $isunknown({avg_we, avg_addr}))
        fail($sformatf("averaged bank access with we %b address %h", avg_we, avg_addr));
      if (part_valid === 1'b1 && $isunknown({part_max, part_tag, part_data}))
        fail($sformatf("partial value with unknown bits: max %b tag %h data %h", part_max, part_tag, part_data));
      if (part_valid === 1'b1)
        parts++;
      if (cmd_done === 1'b1)
        dones++;
    end
  end

  // one cycle of idle pins
  task automatic idle();
    bcast_valid = 1'b0;
    cmd_valid = 1'b0;
    @(negedge clk);
  endtask

  task automatic step(input int cycles);
    repeat (cycles)
      idle();
  endtask

  task automatic beat(input logic bank, input logic [1:0] number, input logic [143:0] data);
    bcast_valid = 1'b1;
    bcast_kind = BCAST_WRITE;
    bcast_bank = bank;
    bcast_beat = number;
    bcast_data = data;
    @(negedge clk);
    bcast_valid = 1'b0;
  endtask

  task automatic header(input int subband);
    logic [143:0] data = '0;
    for (int r = 0; r < RECEIVERS; r++)
      data[4*r +: 4] = 4'($urandom_range(7, 0));
    data[130:128] = 3'(subband);
    bcast_valid = 1'b1;
    bcast_kind = BCAST_HEADER;
    bcast_data = data;
    @(negedge clk);
    bcast_valid = 1'b0;
  endtask

  function automatic logic [143:0] samples();
    return 144'({$urandom, $urandom, $urandom, $urandom, $urandom});
  endfunction

  task automatic command(input logic [2:0] op, input logic bank = 1'b0, input int subband = 0,
                         input logic [1:0] flags = 2'd0, input int exp_old = 0, input int exp_new = 0);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_bank = bank;
    cmd_subband = 3'(subband);
    cmd_flags = flags;
    cmd_exp_old = 5'(exp_old);
    cmd_exp_new = 5'(exp_new);
    cmd_k = 4'd4;
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic wait_done(input string name);
    int start = dones;
    int waited = 0;
    while (dones == start && waited < WAIT_LIMIT) begin
      idle();
      waited++;
    end
    if (dones == start)
      fail($sformatf("no cmd_done after %s", name));
  endtask

  // A vector broadcast into one bank, as the top sends a start vector
  task automatic vector(input logic bank);
    for (int number = 0; number < 4; number++)
      beat(bank, 2'(number), samples());
  endtask

  // Six elements a PRB, the header two cycles before the PRB's first ELEMENT
  task automatic prbs(input int slot);
    for (int prb = 0; prb < PRBS; prb++) begin
      for (int element = 0; element < ELEMENTS; element++) begin
        logic bank = 1'(element);
        for (int number = 0; number < 4; number++)
          beat(bank, 2'(number), samples());
        if (element == 0)
          header(PRB_SUBBAND[slot][prb]);
        else
          idle();
        idle();
        command(OP_ELEMENT, bank, 0, {element == ELEMENTS - 1, element == 0});
        step(element_cycles(MACS) - 7);
      end
    end
  endtask

  // Two power iterations of one subband, then its vector saved
  task automatic power(input int subband);
    int start = parts;
    command(OP_LOAD, 1'b0, subband, {1'b0, saved[subband]});
    vector(1'b0);
    wait_done($sformatf("LOAD of subband %0d", subband));
    for (int iteration = 0; iteration < 2; iteration++) begin
      logic bank = 1'(iteration);
      if (iteration > 0)
        vector(bank);
      command(OP_ITERATE, bank);
      step(iterate_last_part(MACS) + 2);
    end
    command(OP_SAVE, 1'b1, subband);
    wait_done($sformatf("SAVE of subband %0d", subband));
    saved[subband] = 1'b1;
    $display("[cycle %0d] subband %0d: %0d partial values", cycle, subband, parts - start);
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("tile=%d", tile));
    $display("xprop: ice_tile %0d from an unknown state, reset for %0d cycles", tile, reset_cycles);

    // reset from power-up, with the other inputs unknown
    rst_n = 1'b0;
    tile_index = 4'(tile);
    {bcast_valid, bcast_kind, bcast_bank, bcast_beat, bcast_data} = 'x;
    {cmd_valid, cmd_op, cmd_bank, cmd_subband, cmd_flags, cmd_exp_old, cmd_exp_new, cmd_k} = 'x;
    repeat (reset_cycles)
      @(negedge clk);
    rst_n = 1'b1;
    idle();

    for (int slot = 0; slot < SLOTS; slot++) begin
      bit present [SUBBANDS];
      prbs(slot);

      // after the slot
      step(element_cycles(MACS) - 1);
      command(OP_DRAIN);
      wait_done("DRAIN");
      command(OP_PEAKS);
      step(PEAKS_FIRST_PART + SUBBANDS + 2);
      for (int prb = 0; prb < PRBS; prb++)
        present[PRB_SUBBAND[slot][prb]] = 1'b1;
      for (int subband = 0; subband < SUBBANDS; subband++) begin
        if (present[subband]) begin
          command(OP_UPDATE, 1'b0, subband, {1'b0, !updated[subband]}, updated[subband] ? 12 : 0, 12);
          wait_done($sformatf("UPDATE of subband %0d", subband));
          updated[subband] = 1'b1;
        end
      end
      for (int subband = 0; subband < SUBBANDS; subband++)
        if (updated[subband])
          power(subband);
      $display("[cycle %0d] slot %0d done", cycle, slot);
    end
    step(20);

    if (errors == 0 && parts > 0) begin
      $display("xprop: %0d partial values and %0d cmd_done pulses, none unknown", parts, dones);
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL %0d errors, %0d partial values", errors, parts);
    end
    $finish;
  end

endmodule
