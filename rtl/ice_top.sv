// Eindhoven-ICE top level

module ice_top
  import ice_pkg::*;
#(
  // the default is the package constant of the same name
  /* verilator lint_off VARHIDDEN */
  parameter int MACS = ice_pkg::MACS
  /* verilator lint_on VARHIDDEN */
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [1:0]   smp_kind,
  input  logic [143:0] smp_data,
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_last,
  input  logic         scan_en,
  // The scan chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int BAYS = TILES / 2;

  // reset stages from rst_n to the tile pins: trunk, centre, half and bay
  localparam int TILE_RESET_STAGES = 4;

  // The tile takes MACS from the package, since a hardened block is
  // instantiated without parameters. The top must use the same value.
  if (MACS != ice_pkg::MACS) begin : macs_check
    $fatal(1, "ice_top: MACS = %0d, but the tile is built with %0d", MACS, ice_pkg::MACS);
  end

  // reset copies
  logic                     west_reset_n;
  logic                     trunk_reset_n;
  logic                     centre_reset_n;
  logic                     east_reset_n;
  logic [1:0]               half_reset_n;
  logic [BAYS-1:0]          bay_reset_n;

  // configuration
  logic                     config_write;
  logic [79:0]              config_data;
  logic                     config_malformed;
  logic                     config_activate;
  logic [SUBBANDS-1:0][8:0] start_prb;
  logic [3:0]               forget;
  logic [3:0]               iterations;
  logic [15:0]              error_count;

  // unpacker beats
  logic                     unpack_valid;
  logic                     unpack_kind;
  logic                     unpack_bank;
  logic [1:0]               unpack_beat;
  logic [143:0]             unpack_data;
  logic                     unpack_first;
  logic                     unpack_last;
  logic                     unpack_slot_end;

  // beats at the centre
  logic                     centre_valid;
  logic                     centre_kind;
  logic                     centre_bank;
  logic [1:0]               centre_beat;
  logic [2:0]               centre_subband;
  logic                     centre_first;
  logic                     centre_last;
  logic                     centre_slot_end;
  logic [15:0]              centre_error_count;
  logic [3:0]               centre_iterations;
  logic [3:0]               centre_forget;

  // releases
  logic                     seq_bank_release;
  logic                     seq_release_bank;
  logic                     seq_header_release;
  logic                     seq_slot_release;
  logic                     west_bank_release;
  logic                     west_release_bank;
  logic                     west_header_release;
  logic                     west_slot_release;

  // commands
  logic                     cmd_valid;
  logic [2:0]               cmd_op;
  logic                     cmd_bank;
  logic [2:0]               cmd_subband;
  logic [1:0]               cmd_flags;
  logic [4:0]               cmd_exp_old;
  logic [4:0]               cmd_exp_new;
  logic [3:0]               cmd_k;

  // bay registers
  logic [BAYS-1:0]          bay_valid;
  logic [BAYS-1:0]          bay_kind;
  logic [BAYS-1:0]          bay_bank;
  logic [BAYS-1:0][1:0]     bay_beat;
  logic [BAYS-1:0][143:0]   bay_data;
  logic [BAYS-1:0]          bay_cmd_valid;
  logic [BAYS-1:0][2:0]     bay_cmd_op;
  logic [BAYS-1:0]          bay_cmd_bank;
  logic [BAYS-1:0][2:0]     bay_cmd_subband;
  logic [BAYS-1:0][1:0]     bay_cmd_flags;
  logic [BAYS-1:0][4:0]     bay_cmd_exp_old;
  logic [BAYS-1:0][4:0]     bay_cmd_exp_new;
  logic [BAYS-1:0][3:0]     bay_cmd_k;

  // Tile outputs. The sequencer times every command from the package, so
  // cmd_done is only checked in simulation.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES-1:0]         tile_done;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILES-1:0]         part_valid;
  logic [TILES-1:0]         part_max;
  logic [TILES-1:0][4:0]    part_tag;
  logic [TILES-1:0][63:0]   part_data;

  // reduction
  logic                     red_valid;
  logic                     red_max;
  logic [4:0]               red_tag;
  logic [63:0]              red_value;
  logic [RECEIVERS-1:0]     red_select;
  logic [31:0]              red_magnitude;

  // normalizer
  logic                     norm_load_start;
  logic                     norm_start_request;
  logic                     norm_start_stored;
  logic                     norm_iterate_start;
  logic                     norm_iterate_last;
  logic                     norm_target_bank;
  logic                     norm_vector_first;
  logic                     norm_vector_start;
  logic                     vector_valid;
  logic                     vector_bank;
  logic [1:0]               vector_beat;
  logic [143:0]             vector_data;
  logic                     result_valid;
  logic                     result_release;
  logic [RECEIVERS-1:0][19:0] eigenvector;
  logic [7:0]               sh10;
  logic                     fallback;
  logic [47:0]              numerator;
  logic [23:0]              denominator;
  logic [31:0]              trace;

  // hand-off and divider
  logic                     handoff;
  logic                     handoff_active;
  logic [2:0]               handoff_subband;
  logic                     handoff_no_prb;
  logic [4:0]               handoff_exponent;
  logic [3:0]               handoff_iterations;
  logic [15:0]              handoff_error_count;
  logic [15:0]              handoff_slot_number;
  logic                     divider_busy;
  logic                     divider_done;
  logic                     divider_take;
  logic [31:0]              eigenvalue;
  logic [31:0]              noise_floor;
  logic [31:0]              divider_trace;
  logic [45:0]              meta;
  logic [45:0]              meta_out;

  assign scan_out = 16'd0;

  // Pipeline the reset. The unpacker and the smp_ready register take rst_n
  // from the pin, and every other unit a registered copy that follows the
  // path of its data, so a beat or command that left a unit before its
  // reset meets the reset at every later stage.
  always_ff @(posedge clk) begin
    west_reset_n <= rst_n;
    trunk_reset_n <= rst_n;
    centre_reset_n <= trunk_reset_n;
    east_reset_n <= trunk_reset_n;
    half_reset_n <= {2{centre_reset_n}};
    for (int b = 0; b < BAYS; b++) begin
      bay_reset_n[b] <= half_reset_n[b / (BAYS / 2)];
    end
  end

  // west end
  ice_config config_registers (
    .clk        (clk),
    .rst_n      (west_reset_n),
    .write      (config_write),
    .data       (config_data),
    .malformed  (config_malformed),
    .activate   (config_activate),
    .start_prb  (start_prb),
    .forget     (forget),
    .iterations (iterations)
  );

  ice_unpack #(
    .WAKE_CYCLES (TILE_RESET_STAGES)
  ) unpacker (
    .clk              (clk),
    .rst_n            (rst_n),
    .smp_valid        (smp_valid),
    .smp_ready        (smp_ready),
    .smp_kind         (smp_kind),
    .smp_data         (smp_data),
    .config_write     (config_write),
    .config_data      (config_data),
    .config_malformed (config_malformed),
    .config_activate  (config_activate),
    .start_prb        (start_prb),
    .bank_release     (west_bank_release),
    .release_bank     (west_release_bank),
    .header_release   (west_header_release),
    .slot_release     (west_slot_release),
    .out_valid        (unpack_valid),
    .out_kind         (unpack_kind),
    .out_bank         (unpack_bank),
    .out_beat         (unpack_beat),
    .out_data         (unpack_data),
    .out_first        (unpack_first),
    .out_last         (unpack_last),
    .out_slot_end     (unpack_slot_end),
    .error_count      (error_count)
  );

  // spine
  ice_broadcast #(
    .BAYS (BAYS)
  ) spine (
    .clk                 (clk),
    .west_reset_n        (west_reset_n),
    .trunk_reset_n       (trunk_reset_n),
    .centre_reset_n      (centre_reset_n),
    .half_reset_n        (half_reset_n),
    .bay_reset_n         (bay_reset_n),
    .in_valid            (unpack_valid),
    .in_kind             (unpack_kind),
    .in_bank             (unpack_bank),
    .in_beat             (unpack_beat),
    .in_data             (unpack_data),
    .in_first            (unpack_first),
    .in_last             (unpack_last),
    .in_slot_end         (unpack_slot_end),
    .centre_valid        (centre_valid),
    .centre_kind         (centre_kind),
    .centre_bank         (centre_bank),
    .centre_beat         (centre_beat),
    .centre_subband      (centre_subband),
    .centre_first        (centre_first),
    .centre_last         (centre_last),
    .centre_slot_end     (centre_slot_end),
    .vector_valid        (vector_valid),
    .vector_bank         (vector_bank),
    .vector_beat         (vector_beat),
    .vector_data         (vector_data),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_bank            (cmd_bank),
    .cmd_subband         (cmd_subband),
    .cmd_flags           (cmd_flags),
    .cmd_exp_old         (cmd_exp_old),
    .cmd_exp_new         (cmd_exp_new),
    .cmd_k               (cmd_k),
    .bay_valid           (bay_valid),
    .bay_kind            (bay_kind),
    .bay_bank            (bay_bank),
    .bay_beat            (bay_beat),
    .bay_data            (bay_data),
    .bay_cmd_valid       (bay_cmd_valid),
    .bay_cmd_op          (bay_cmd_op),
    .bay_cmd_bank        (bay_cmd_bank),
    .bay_cmd_subband     (bay_cmd_subband),
    .bay_cmd_flags       (bay_cmd_flags),
    .bay_cmd_exp_old     (bay_cmd_exp_old),
    .bay_cmd_exp_new     (bay_cmd_exp_new),
    .bay_cmd_k           (bay_cmd_k),
    .seq_bank_release    (seq_bank_release),
    .seq_release_bank    (seq_release_bank),
    .seq_header_release  (seq_header_release),
    .seq_slot_release    (seq_slot_release),
    .west_bank_release   (west_bank_release),
    .west_release_bank   (west_release_bank),
    .west_header_release (west_header_release),
    .west_slot_release   (west_slot_release),
    .west_error_count    (error_count),
    .west_iterations     (iterations),
    .west_forget         (forget),
    .centre_error_count  (centre_error_count),
    .centre_iterations   (centre_iterations),
    .centre_forget       (centre_forget)
  );

  // tiles and their banks, tile t in bay t mod 6
  for (genvar t = 0; t < TILES; t++) begin : tile_bay
    localparam int BAY = t % BAYS;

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
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]   tile_scan_out;
    /* verilator lint_on UNUSEDSIGNAL */

    ice_tile tile (
      .clk         (clk),
      .rst_n       (bay_reset_n[BAY]),
      .tile_index  (4'(t)),
      .scan_en     (scan_en),
      .scan_in     (4'd0),
      .scan_out    (tile_scan_out),
      .bcast_valid (bay_valid[BAY]),
      .bcast_kind  (bay_kind[BAY]),
      .bcast_bank  (bay_bank[BAY]),
      .bcast_beat  (bay_beat[BAY]),
      .bcast_data  (bay_data[BAY]),
      .cmd_valid   (bay_cmd_valid[BAY]),
      .cmd_op      (bay_cmd_op[BAY]),
      .cmd_bank    (bay_cmd_bank[BAY]),
      .cmd_subband (bay_cmd_subband[BAY]),
      .cmd_flags   (bay_cmd_flags[BAY]),
      .cmd_exp_old (bay_cmd_exp_old[BAY]),
      .cmd_exp_new (bay_cmd_exp_new[BAY]),
      .cmd_k       (bay_cmd_k[BAY]),
      .cmd_done    (tile_done[t]),
      .part_valid  (part_valid[t]),
      .part_max    (part_max[t]),
      .part_tag    (part_tag[t]),
      .part_data   (part_data[t]),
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
  end

  // centre
  ice_reduce #(
    .BAYS (BAYS)
  ) reduction (
    .clk           (clk),
    .rst_n         (centre_reset_n),
    .part_valid    (part_valid),
    .part_max      (part_max),
    .part_tag      (part_tag),
    .part_data     (part_data),
    .out_valid     (red_valid),
    .out_max       (red_max),
    .out_tag       (red_tag),
    .out_value     (red_value),
    .out_select    (red_select),
    .out_magnitude (red_magnitude)
  );

  ice_sequencer #(
    .MACS (MACS)
  ) sequencer (
    .clk                 (clk),
    .rst_n               (centre_reset_n),
    .obs_valid           (centre_valid),
    .obs_kind            (centre_kind),
    .obs_bank            (centre_bank),
    .obs_beat            (centre_beat),
    .obs_subband         (centre_subband),
    .obs_first           (centre_first),
    .obs_last            (centre_last),
    .obs_slot_end        (centre_slot_end),
    .cfg_iterations      (centre_iterations),
    .cfg_forget          (centre_forget),
    .error_count         (centre_error_count),
    .bank_release        (seq_bank_release),
    .release_bank        (seq_release_bank),
    .header_release      (seq_header_release),
    .slot_release        (seq_slot_release),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_bank            (cmd_bank),
    .cmd_subband         (cmd_subband),
    .cmd_flags           (cmd_flags),
    .cmd_exp_old         (cmd_exp_old),
    .cmd_exp_new         (cmd_exp_new),
    .cmd_k               (cmd_k),
    .red_valid           (red_valid),
    .red_max             (red_max),
    .red_tag             (red_tag[2:0]),
    .red_value           (red_value[45:0]),
    .norm_load_start     (norm_load_start),
    .norm_start_request  (norm_start_request),
    .norm_start_stored   (norm_start_stored),
    .norm_iterate_start  (norm_iterate_start),
    .norm_iterate_last   (norm_iterate_last),
    .norm_target_bank    (norm_target_bank),
    .norm_vector_first   (norm_vector_first),
    .norm_vector_start   (norm_vector_start),
    .norm_result_valid   (result_valid),
    .norm_result_release (result_release),
    .handoff             (handoff),
    .handoff_active      (handoff_active),
    .handoff_subband     (handoff_subband),
    .handoff_no_prb      (handoff_no_prb),
    .handoff_exponent    (handoff_exponent),
    .handoff_iterations  (handoff_iterations),
    .handoff_error_count (handoff_error_count),
    .handoff_slot_number (handoff_slot_number),
    .divider_busy        (divider_busy)
  );

  ice_normalize normalizer (
    .clk            (clk),
    .rst_n          (centre_reset_n),
    .red_valid      (red_valid),
    .red_max        (red_max),
    .red_tag        (red_tag),
    .red_value      (red_value),
    .red_select     (red_select),
    .red_magnitude  (red_magnitude),
    .load_start     (norm_load_start),
    .start_request  (norm_start_request),
    .start_stored   (norm_start_stored),
    .iterate_start  (norm_iterate_start),
    .iterate_last   (norm_iterate_last),
    .target_bank    (norm_target_bank),
    .result_release (result_release),
    .vector_first   (norm_vector_first),
    .vector_start   (norm_vector_start),
    .beat_valid     (vector_valid),
    .beat_bank      (vector_bank),
    .beat_index     (vector_beat),
    .beat_data      (vector_data),
    .result_valid   (result_valid),
    .eigenvector    (eigenvector),
    .sh10           (sh10),
    .fallback       (fallback),
    .numerator      (numerator),
    .denominator    (denominator),
    .trace          (trace)
  );

  assign meta = {handoff_no_prb, handoff_subband, handoff_exponent, handoff_iterations, handoff_error_count, handoff_slot_number, handoff_active};

  ice_divide #(
    .META_BITS (46)
  ) divider (
    .clk         (clk),
    .rst_n       (centre_reset_n),
    .start       (handoff),
    .active      (handoff_active),
    .numerator   (numerator),
    .denominator (denominator),
    .trace       (trace),
    .meta_in     (meta),
    .busy        (divider_busy),
    .done        (divider_done),
    .accept      (divider_take),
    .eigenvalue  (eigenvalue),
    .noise_floor (noise_floor),
    .trace_out   (divider_trace),
    .meta_out    (meta_out)
  );

  // east end
  ice_report report_packer (
    .clk         (clk),
    .rst_n       (east_reset_n),
    .result_done (divider_done),
    .result_take (divider_take),
    .eigenvalue  (eigenvalue),
    .noise_floor (noise_floor),
    .trace       (divider_trace),
    .subband     (meta_out[44:42]),
    .no_prb      (meta_out[45]),
    .no_history  (!meta_out[0]),
    .exponent    (meta_out[41:37]),
    .iterations  (meta_out[36:33]),
    .error_count (meta_out[32:17]),
    .slot_number (meta_out[16:1]),
    .eigenvector (eigenvector),
    .sh10        (sh10),
    .fallback    (fallback),
    .vector_take (result_release),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .rpt_last    (rpt_last)
  );

`ifndef SYNTHESIS
  // Arm the checks eight cycles after a reset, because gate-level runs start
  // from random register contents that no check should judge.
  int unsigned armed_cycles = 0;
  logic        checks_armed;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed_cycles <= 0;
    end else if (armed_cycles < 8) begin
      armed_cycles <= armed_cycles + 1;
    end
  end

  assign checks_armed = armed_cycles == 8;

  // Repeat the MACS check at run time, because a simulator build may take the
  // elaboration check as a warning.
  initial begin
    if (MACS != ice_pkg::MACS) begin
      $fatal(1, "ice_top: MACS = %0d, but the tile is built with %0d", MACS, ice_pkg::MACS);
    end
  end

  // Reset the checks of the tiles' answers with the tiles' own copy of the
  // reset, one register behind the one at their pins.
  bit tile_reset_n;

  always @(posedge clk) begin
    tile_reset_n <= bay_reset_n[0];
  end

  // Check the power-iteration turnaround: from the last partial row sum in
  // tile 0's output register to the last vector write in the sample files.
  localparam int TURNAROUND_LIMIT = 12;

  int unsigned cycle_count;
  int unsigned rows_seen;
  bit          trace_now;
  int unsigned last_row_cycle;
  bit          turnaround_open;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (!tile_reset_n || !checks_armed) begin
      rows_seen <= 0;
      last_row_cycle <= 0;
      turnaround_open <= 1'b0;
    end else begin
      if (bay_cmd_valid[0] && bay_cmd_op[0] == OP_ITERATE) begin
        rows_seen <= 0;
      end else if (part_valid[0] && !part_max[0] && !trace_now) begin
        rows_seen <= rows_seen + 1;
        if (rows_seen == RECEIVERS - 1) begin
          last_row_cycle <= cycle_count;
          turnaround_open <= 1'b1;
        end
      end
      if (turnaround_open && bay_valid[0] && bay_kind[0] == BCAST_WRITE && bay_beat[0] == 2'd3) begin
        turnaround_open <= 1'b0;
        assert (cycle_count + 2 - last_row_cycle <= TURNAROUND_LIMIT)
          else $error("top: turnaround of %0d cycles", cycle_count + 2 - last_row_cycle);
      end
    end
  end

  // Check the tile's answers, and the beats after a SAVE, against the
  // package, because the sequencer times its commands from it and never
  // waits for the tile.
  /* verilator lint_off BLKSEQ */
  int unsigned iterate_cycle;
  int unsigned peaks_cycle;
  int unsigned load_cycle;
  int unsigned drain_deadline;
  bit          load_vector;
  bit          peaks_last;
  bit          drain_open;
  bit          save_open;
  bit          save_bank;
  int unsigned save_cycle;
  bit          done_due [int unsigned];

  always @(posedge clk) begin
    if (!tile_reset_n || !checks_armed) begin
      done_due.delete();
      drain_open <= 1'b0;
      save_open <= 1'b0;
    end else begin
      if (bay_cmd_valid[0]) begin
        case (bay_cmd_op[0])
          OP_ITERATE: iterate_cycle <= cycle_count;
          OP_PEAKS: begin
            peaks_cycle <= cycle_count;
            peaks_last <= 1'b1;
          end
          OP_LOAD: begin
            peaks_last <= 1'b0;
            load_cycle <= cycle_count;
            load_vector <= bay_cmd_flags[0][0];
            done_due[cycle_count + (bay_cmd_flags[0][0] ? LOAD_VECTOR_DONE : LOAD_DONE)] = 1'b1;
          end
          OP_UPDATE: done_due[cycle_count + UPDATE_DONE] = 1'b1;
          OP_SAVE: begin
            done_due[cycle_count + SAVE_DONE] = 1'b1;
            save_open <= 1'b1;
            save_bank <= bay_cmd_bank[0];
            save_cycle <= cycle_count;
          end
          OP_DRAIN: begin
            drain_open <= 1'b1;
            drain_deadline <= cycle_count + drain_done(MACS);
          end
          default: begin
          end
        endcase
      end
      if (tile_done[0]) begin
        if (done_due.exists(cycle_count)) begin
          done_due.delete(cycle_count);
        end else if (drain_open && cycle_count <= drain_deadline) begin
          drain_open <= 1'b0;
        end else begin
          $error("top: unexpected cmd_done");
        end
      end
      if (save_open && bay_valid[0] && bay_kind[0] == BCAST_WRITE && bay_bank[0] == save_bank) begin
        save_open <= 1'b0;
        if (cycle_count < save_cycle + SAVE_BANK_FREE) begin
          $error("top: vector beat %0d cycles after the SAVE of its bank", cycle_count - save_cycle);
        end
      end
      if (done_due.exists(cycle_count) && !tile_done[0]) begin
        $error("top: cmd_done missing");
        done_due.delete(cycle_count);
      end
      if (drain_open && cycle_count > drain_deadline && !tile_done[0]) begin
        $error("top: DRAIN later than its bound");
        drain_open <= 1'b0;
      end
      if (part_valid[0] && !part_max[0] && !trace_now && rows_seen == RECEIVERS - 1
          && cycle_count != iterate_cycle + iterate_last_part(MACS)) begin
        $error("top: last row sum %0d cycles after ITERATE", cycle_count - iterate_cycle);
      end
      if (part_valid[0] && part_max[0] && peaks_last
          && cycle_count != peaks_cycle + PEAKS_FIRST_PART + int'(part_tag[0])) begin
        $error("top: peak %0d %0d cycles after PEAKS", part_tag[0], cycle_count - peaks_cycle);
      end
      if (part_valid[0] && part_max[0] && !peaks_last && (!load_vector
          || cycle_count != load_cycle + LOAD_FIRST_WORD + int'(part_tag[0]))) begin
        $error("top: vector word %0d %0d cycles after LOAD", part_tag[0], cycle_count - load_cycle);
      end
    end
  end

  /* verilator lint_on BLKSEQ */

  // tell the LOAD's trace from a row sum by its cycle
  assign trace_now = cycle_count == load_cycle + (load_vector ? LOAD_VECTOR_DONE : LOAD_DONE);

  // check that the tiles run in lockstep
  always @(posedge clk) begin
    if (tile_reset_n && checks_armed && (tile_done != '0 && tile_done != '1 || part_valid != '0 && part_valid != '1)) begin
      $error("top: tiles out of lockstep");
    end
  end
`endif

endmodule
