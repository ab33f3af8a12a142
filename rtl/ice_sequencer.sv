// Slot sequencer

module ice_sequencer
  import ice_pkg::*;
#(
  /* verilator lint_off VARHIDDEN */
  parameter int MACS = ice_pkg::MACS
  /* verilator lint_on VARHIDDEN */
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // sample beats passing the centre
  input  logic                      obs_valid,
  input  logic                      obs_kind,
  input  logic                      obs_bank,
  input  logic [1:0]                obs_beat,
  input  logic [2:0]                obs_subband,
  input  logic                      obs_first,
  input  logic                      obs_last,
  input  logic                      obs_slot_end,

  // settings of the current slot
  input  logic [3:0]                cfg_iterations,
  input  logic [3:0]                cfg_forget,
  input  logic [15:0]               error_count,

  // releases to the unpacker
  output logic                      bank_release,
  output logic                      release_bank,
  output logic                      header_release,
  output logic                      slot_release,

  // tile commands
  output logic                      cmd_valid,
  output logic [2:0]                cmd_op,
  output logic                      cmd_bank,
  output logic [2:0]                cmd_subband,
  output logic [1:0]                cmd_flags,
  output logic [4:0]                cmd_exp_old,
  output logic [4:0]                cmd_exp_new,
  output logic [3:0]                cmd_k,

  // reduced peaks
  input  logic                      red_valid,
  input  logic                      red_max,
  input  logic [2:0]                red_tag,
  input  logic [45:0]               red_value,

  // normalizer
  output logic                      norm_load_start,
  output logic                      norm_start_request,
  output logic                      norm_start_stored,
  output logic                      norm_iterate_start,
  output logic                      norm_iterate_last,
  output logic                      norm_target_bank,
  input  logic                      norm_vector_first,
  input  logic                      norm_vector_start,
  input  logic                      norm_result_valid,
  input  logic                      norm_result_release,

  // hand-off to the divider
  output logic                      handoff,
  output logic                      handoff_active,
  output logic [2:0]                handoff_subband,
  output logic                      handoff_no_prb,
  output logic [4:0]                handoff_exponent,
  output logic [3:0]                handoff_iterations,
  output logic [15:0]               handoff_error_count,
  output logic [15:0]               handoff_slot_number,
  input  logic                      divider_busy
);

  localparam int ELEMENT_SPACING = element_cycles(MACS);
  localparam int BANK_FREE = element_bank_free(MACS);
  localparam int AFTER_WRITE = iterate_after_write(MACS);
  localparam int VECTOR_BEATS = 4;

  // Path lengths in cycles: unpacker framing to tile pins, sequencer decision
  // to unpacker framing, sequencer decision to tile pins, normalizer beat to
  // tile pins. The spine registers beats and commands at the centre, in
  // each half and in each bay, and takes the normalizer's beats straight
  // into its half registers.
  localparam int BEAT_PATH = 6;
  localparam int RETURN_PATH = 3;
  localparam int COMMAND_PATH = 3;
  localparam int VECTOR_PATH = 2;
  localparam int RELEASE_WAIT = COMMAND_PATH + BANK_FREE - BEAT_PATH - RETURN_PATH;
  localparam int RELEASE_DELAY = RELEASE_WAIT > 1 ? RELEASE_WAIT : 1;
  localparam int HEADER_WAIT = COMMAND_PATH + HEADER_AFTER_FIRST - BEAT_PATH - RETURN_PATH;

  // Cycles from the centre register's last beat of an element to the ELEMENT
  // decision, and from the normalizer's first vector beat to the ITERATE or
  // SAVE decision. SAVE waits until the last beat has been written.
  localparam int ELEMENT_WAIT_RAW = 1 + ELEMENT_AFTER_WRITE - COMMAND_PATH;
  localparam int ELEMENT_WAIT = ELEMENT_WAIT_RAW > 1 ? ELEMENT_WAIT_RAW : 1;
  localparam int ITERATE_LEAD_RAW = VECTOR_PATH + VECTOR_BEATS - 1 + AFTER_WRITE - COMMAND_PATH;
  localparam int ITERATE_LEAD = ITERATE_LEAD_RAW > 0 ? ITERATE_LEAD_RAW : 0;
  localparam int SAVE_AFTER_WRITE = 2;
  localparam int SAVE_LEAD = VECTOR_PATH + VECTOR_BEATS - 1 + SAVE_AFTER_WRITE - COMMAND_PATH;

  // A command may reach the pins in the cycle after the previous one has
  // ended there, or after the spacing that the tile allows, so each wait
  // counts the decisions from one to the next.
  localparam int DRAIN_WAIT = drain_done(MACS);
  localparam int PEAKS_WAIT = PEAKS_FIRST_PART + SUBBANDS - 1;
  localparam int UPDATE_WAIT = UPDATE_DONE;
  localparam int LOAD_WAIT = LOAD_DONE;
  localparam int LOAD_VECTOR_WAIT = LOAD_VECTOR_DONE;
  localparam int LOAD_ITERATE_WAIT = LOAD_ITERATE_SPACING - 1;
  localparam int LOAD_VECTOR_ITERATE_WAIT = LOAD_VECTOR_ITERATE_SPACING - 1;
  localparam int SAVE_WAIT = SAVE_DONE;
  localparam int ITERATE_LOAD_WAIT = iterate_load_spacing(MACS) - 1;

  typedef enum logic [2:0] {
    SAMPLE,
    DRAIN_READY,
    PEAKS_READY,
    SUB_BEGIN,
    ITER_READY,
    FINISH
  } state_t;

  state_t                   state;
  logic [2:0]               subband;
  logic [3:0]               iteration;
  logic                     iterate_bank;
  logic                     save_pending;
  logic [2:0]               save_subband;
  logic                     save_bank;
  logic [15:0]              slot_number;

  // command timing
  logic [6:0]               channel_wait;
  logic                     channel_iterate;
  logic [6:0]               update_wait;
  logic [6:0]               bank_wait;
  logic                     issuing;
  logic                     issue_drain;
  logic                     issue_peaks;
  logic                     issue_load;
  logic                     save_go;
  logic                     issue_iterate;
  logic [2:0]               cmd_op_next;
  logic                     update_go;
  logic [2:0]               update_target;
  logic                     update_any;
  logic [2:0]               load_target;
  logic                     load_any;

  // per subband
  logic [SUBBANDS-1:0]      prb_seen;
  logic [SUBBANDS-1:0]      history;
  logic [SUBBANDS-1:0]      vector_stored;
  logic [SUBBANDS-1:0]      active;
  logic [SUBBANDS-1:0]      update_needed;
  logic [SUBBANDS-1:0]      peak_seen;
  logic [SUBBANDS-1:0][4:0] exponent;
  logic [SUBBANDS-1:0][4:0] exponent_new;
  logic                     peaks_open;

  // elements waiting in the sample banks
  logic [1:0]               element_ready;
  logic [1:0]               element_first;
  logic [1:0]               element_last;
  logic [1:0]               element_slot_end;
  logic [1:0][3:0]          element_age;
  logic                     issue_bank;
  logic [5:0]               element_gap;
  logic [1:0]               release_armed;
  logic [1:0][5:0]          release_timer;

  // vector beats from the normalizer
  logic                     expect_start;
  logic                     vector_match;
  logic                     vector_seen;
  logic [3:0]               vector_age;
  logic                     iterate_vector_ready;
  logic                     save_seen;
  logic [3:0]               save_age;
  logic                     save_vector_ready;

  // hand-off
  logic [3:0]               handoff_next;
  logic                     result_claimed;

  logic                     element_go;
  logic                     last_iteration;
  logic                     channel_free;
  logic                     bank_idle;

  assign last_iteration = iteration == cfg_iterations;
  assign channel_free = channel_wait == 7'd0;
  assign bank_idle = update_wait == 7'd0 && bank_wait == 7'd0;

  // note the elements that the unpacker has completed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element_ready <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (obs_valid && !obs_kind && obs_beat == 2'd3 && obs_bank == 1'(b)) begin
          element_ready[b] <= 1'b1;
        end else if (element_go && issue_bank == 1'(b)) begin
          element_ready[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (obs_valid && !obs_kind && obs_beat == 2'd3 && obs_bank == 1'(b)) begin
        element_first[b] <= obs_first;
        element_last[b] <= obs_last;
        element_slot_end[b] <= obs_slot_end;
        element_age[b] <= 4'd1;
      end else if (element_age[b] != 4'hf) begin
        element_age[b] <= element_age[b] + 4'd1;
      end
    end
  end

  assign element_go = state == SAMPLE && element_ready[issue_bank] && element_gap >= 6'(ELEMENT_SPACING) && element_age[issue_bank] >= 4'(ELEMENT_WAIT);

  // free a bank once the tiles have read its element
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_armed <= 2'b00;
      bank_release <= 1'b0;
    end else begin
      bank_release <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (element_go && issue_bank == 1'(b)) begin
          release_armed[b] <= 1'b1;
          release_timer[b] <= 6'(RELEASE_DELAY - 1);
        end else if (release_armed[b]) begin
          if (release_timer[b] == 6'd0) begin
            release_armed[b] <= 1'b0;
            bank_release <= 1'b1;
            release_bank <= 1'(b);
          end else begin
            release_timer[b] <= release_timer[b] - 6'd1;
          end
        end
      end
    end
  end

  // record the subbands that got a PRB
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prb_seen <= '0;
    end else if (slot_release) begin
      prb_seen <= '0;
    end else if (obs_valid && obs_kind) begin
      prb_seen[obs_subband] <= 1'b1;
    end
  end

  // Track the normalizer's vectors. After a LOAD the next ITERATE waits for
  // the start vector, and the turnaround before it only frees the SAVE.
  assign vector_match = norm_vector_first && norm_vector_start == expect_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_seen <= 1'b0;
      vector_age <= 4'd0;
      save_seen <= 1'b0;
      save_age <= 4'd0;
    end else begin
      if (norm_iterate_start || norm_load_start) begin
        vector_seen <= 1'b0;
      end else if (vector_match) begin
        vector_seen <= 1'b1;
        vector_age <= 4'd1;
      end else if (vector_age != 4'hf) begin
        vector_age <= vector_age + 4'd1;
      end
      if (issue_iterate && last_iteration) begin
        save_seen <= 1'b0;
      end else if (norm_vector_first && !norm_vector_start && save_pending && !save_seen) begin
        save_seen <= 1'b1;
        save_age <= 4'd1;
      end else if (save_age != 4'hf) begin
        save_age <= save_age + 4'd1;
      end
    end
  end

  if (ITERATE_LEAD == 0) begin : iterate_at_first_beat
    assign iterate_vector_ready = vector_seen || vector_match;
  end else begin : iterate_after_first_beat
    assign iterate_vector_ready = vector_seen && vector_age >= 4'(ITERATE_LEAD);
  end

  assign save_vector_ready = save_seen && save_age >= 4'(SAVE_LEAD);

  // Pick the next update: the lowest subband that still needs one. It runs
  // beside the iterations, and a later subband's update only starts where it
  // cannot delay the next LOAD.
  always_comb begin
    update_any = 1'b0;
    update_target = 3'd0;
    for (int s = SUBBANDS - 1; s >= 0; s--) begin
      if (update_needed[s]) begin
        update_any = 1'b1;
        update_target = 3'(s);
      end
    end
    load_any = 1'b0;
    load_target = 3'd0;
    for (int s = SUBBANDS - 1; s >= 0; s--) begin
      if (active[s] && (3'(s) > subband || state == SUB_BEGIN && 3'(s) == subband)) begin
        load_any = 1'b1;
        load_target = 3'(s);
      end
    end
  end

  assign update_go = state inside {SUB_BEGIN, ITER_READY} && !issuing && !save_pending && bank_idle
                     && update_any && peak_seen[update_target] && (channel_free || channel_iterate)
                     && (load_any && update_target == load_target || channel_wait > 7'(UPDATE_WAIT)
                         || state == ITER_READY && !last_iteration);

  // choose the next sequential command
  assign issue_drain = state == DRAIN_READY && element_gap >= 6'(ELEMENT_SPACING);
  assign issue_peaks = state == PEAKS_READY && channel_free;
  assign issue_load = state == SUB_BEGIN && active[subband] && !update_needed[subband] && channel_free && bank_idle;
  assign issue_iterate = state == ITER_READY && channel_free && iterate_vector_ready
                         && !(last_iteration && (norm_result_valid || save_pending));
  assign issuing = element_go || issue_drain || issue_peaks || issue_load || issue_iterate;

  // SAVE runs beside the next subband's ITERATE, once its vector is in and
  // the averaged bank is free, and takes the bank before any UPDATE.
  assign save_go = save_pending && save_vector_ready && bank_idle && !issuing;

  always_comb begin
    cmd_op_next = OP_ELEMENT;
    if (issue_drain) begin
      cmd_op_next = OP_DRAIN;
    end else if (issue_peaks) begin
      cmd_op_next = OP_PEAKS;
    end else if (issue_load) begin
      cmd_op_next = OP_LOAD;
    end else if (issue_iterate) begin
      cmd_op_next = OP_ITERATE;
    end
  end

  // Count down the command waits. The wait after an ITERATE is that of the
  // LOAD, because the next ITERATE waits for a vector beyond it, and the one
  // after a LOAD is that of the ITERATE, the only command that follows it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_wait <= 7'd0;
      update_wait <= 7'd0;
      bank_wait <= 7'd0;
    end else begin
      if (issuing) begin
        case (cmd_op_next)
          OP_DRAIN: channel_wait <= 7'(DRAIN_WAIT);
          OP_PEAKS: channel_wait <= 7'(PEAKS_WAIT);
          OP_LOAD: channel_wait <= vector_stored[subband] ? 7'(LOAD_VECTOR_ITERATE_WAIT) : 7'(LOAD_ITERATE_WAIT);
          OP_ITERATE: channel_wait <= 7'(ITERATE_LOAD_WAIT);
          default: channel_wait <= 7'd0;
        endcase
      end else if (!channel_free) begin
        channel_wait <= channel_wait - 7'd1;
      end
      if (issue_load) begin
        bank_wait <= vector_stored[subband] ? 7'(LOAD_VECTOR_WAIT) : 7'(LOAD_WAIT);
      end else if (save_go) begin
        bank_wait <= 7'(SAVE_WAIT);
      end else if (bank_wait != 7'd0) begin
        bank_wait <= bank_wait - 7'd1;
      end
      if (update_go) begin
        update_wait <= 7'(UPDATE_WAIT);
      end else if (update_wait != 7'd0) begin
        update_wait <= update_wait - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issuing) begin
      channel_iterate <= cmd_op_next == OP_ITERATE;
    end
  end

  // run the slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SAMPLE;
      subband <= 3'd0;
      iteration <= 4'd0;
      iterate_bank <= 1'b0;
      save_pending <= 1'b0;
      issue_bank <= 1'b0;
      element_gap <= 6'h3f;
      slot_number <= 16'd0;
      history <= '0;
      vector_stored <= '0;
      active <= '0;
      update_needed <= '0;
      exponent <= '0;
      expect_start <= 1'b0;
      cmd_valid <= 1'b0;
      header_release <= 1'b0;
      slot_release <= 1'b0;
      norm_load_start <= 1'b0;
      norm_start_request <= 1'b0;
      norm_iterate_start <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      header_release <= 1'b0;
      slot_release <= 1'b0;
      norm_load_start <= 1'b0;
      norm_start_request <= 1'b0;
      norm_iterate_start <= 1'b0;
      if (element_gap != 6'h3f) begin
        element_gap <= element_gap + 6'd1;
      end

      // count the slot from its release, off the path of the end decision
      if (slot_release) begin
        slot_number <= slot_number + 16'd1;
      end
      if (update_go) begin
        start_update(update_target);
      end
      if (save_go) begin
        issue(OP_SAVE, save_bank, save_subband, 2'b00);
        vector_stored[save_subband] <= 1'b1;
        save_pending <= 1'b0;
      end

      case (state)
        // issue an element as soon as its bank is written and the MACs are free
        SAMPLE: begin
          if (element_go) begin
            issue(OP_ELEMENT, issue_bank, 3'd0, {element_last[issue_bank], element_first[issue_bank]});
            issue_bank <= !issue_bank;
            element_gap <= 6'd1;
            header_release <= element_first[issue_bank];
            if (element_slot_end[issue_bank]) begin
              state <= DRAIN_READY;
            end
          end
        end
        DRAIN_READY: begin
          if (issue_drain) begin
            issue(OP_DRAIN, 1'b0, 3'd0, 2'b00);
            state <= PEAKS_READY;
          end
        end
        PEAKS_READY: begin
          if (issue_peaks) begin
            issue(OP_PEAKS, 1'b0, 3'd0, 2'b00);
            active <= prb_seen | history;
            update_needed <= prb_seen;
            subband <= 3'd0;
            state <= SUB_BEGIN;
          end
        end

        // load a subband once its update has run
        SUB_BEGIN: begin
          if (!active[subband]) begin
            if (subband == 3'd7) begin
              state <= FINISH;
            end else begin
              subband <= subband + 3'd1;
            end
          end else if (issue_load) begin
            issue(OP_LOAD, 1'b0, subband, {1'b0, vector_stored[subband]});
            norm_load_start <= 1'b1;
            norm_start_request <= 1'b1;
            norm_start_stored <= vector_stored[subband];
            norm_target_bank <= save_pending ? !save_bank : 1'b0;
            iterate_bank <= save_pending ? !save_bank : 1'b0;
            expect_start <= 1'b1;
            iteration <= 4'd1;
            state <= ITER_READY;
          end
        end

        // iterate with the normalizer turning each result around
        ITER_READY: begin
          if (issue_iterate) begin
            issue(OP_ITERATE, iterate_bank, subband, 2'b00);
            norm_iterate_start <= 1'b1;
            norm_iterate_last <= last_iteration;
            norm_target_bank <= !iterate_bank;
            iterate_bank <= !iterate_bank;
            expect_start <= 1'b0;
            iteration <= iteration + 4'd1;
            if (last_iteration) begin
              save_pending <= 1'b1;
              save_subband <= subband;
              save_bank <= !iterate_bank;
              if (subband == 3'd7) begin
                state <= FINISH;
              end else begin
                subband <= subband + 3'd1;
                state <= SUB_BEGIN;
              end
            end
          end
        end

        // end the slot once every subband has been handed on
        FINISH: begin
          if (handoff_next == 4'd8 && !save_pending && channel_free && bank_idle) begin
            slot_release <= 1'b1;
            state <= SAMPLE;
          end
        end
        default: begin
          state <= SAMPLE;
        end
      endcase
    end
  end

  // record the exponents from the peaks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peaks_open <= 1'b0;
      peak_seen <= '0;
    end else begin
      if (issue_peaks) begin
        peaks_open <= 1'b1;
        peak_seen <= '0;
      end else if (peaks_open && red_valid && red_max) begin
        peak_seen[red_tag] <= 1'b1;
        if (red_tag == 3'(SUBBANDS - 1)) begin
          peaks_open <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (peaks_open && red_valid && red_max) begin
      exponent_new[red_tag] <= exponent_of(red_value);
    end
  end

  // Hand each subband's results to the divider in order. The divider
  // latches the fields in the cycle of the hand-off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_next <= 4'd8;
      result_claimed <= 1'b0;
    end else begin
      if (issue_peaks) begin
        handoff_next <= 4'd0;
      end else if (handoff) begin
        handoff_next <= handoff_next + 4'd1;
      end
      if (handoff && handoff_active) begin
        result_claimed <= 1'b1;
      end else if (norm_result_release) begin
        result_claimed <= 1'b0;
      end
    end
  end

  always_comb begin
    handoff_active = active[handoff_next[2:0]];
    handoff = handoff_next != 4'd8 && !divider_busy
              && (!handoff_active || norm_result_valid && !result_claimed);
    handoff_subband = handoff_next[2:0];
    handoff_no_prb = !prb_seen[handoff_next[2:0]];
    handoff_exponent = exponent[handoff_next[2:0]];
    handoff_iterations = handoff_active ? cfg_iterations : 4'd0;
    handoff_error_count = error_count;
    handoff_slot_number = slot_number;
  end

  // put one command in the register
  task automatic issue(input logic [2:0] op, input logic bank, input logic [2:0] target, input logic [1:0] flags);
    cmd_valid <= 1'b1;
    cmd_op <= op;
    cmd_bank <= bank;
    cmd_subband <= target;
    cmd_flags <= flags;
    cmd_exp_old <= 5'd0;
    cmd_exp_new <= 5'd0;
    cmd_k <= 4'd0;
  endtask

  task automatic start_update(input logic [2:0] target);
    cmd_valid <= 1'b1;
    cmd_op <= OP_UPDATE;
    cmd_bank <= 1'b0;
    cmd_subband <= target;
    cmd_flags <= {1'b0, !history[target]};
    cmd_exp_old <= exponent[target];
    cmd_exp_new <= exponent_new[target];
    cmd_k <= cfg_forget;
    update_needed[target] <= 1'b0;
    history[target] <= 1'b1;
    exponent[target] <= exponent_new[target];
  endtask

  function automatic logic [4:0] exponent_of(input logic [45:0] peak);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 46; i++) begin
      if (peak[i]) begin
        length = 6'(i + 1);
      end
    end
    return length > 6'd15 ? 5'(length - 6'd15) : 5'd0;
  endfunction

  // check the path lengths against the tile's header window
  if (HEADER_WAIT > 0) begin : header_check
    $fatal(1, "sequencer: a header could reach the tiles %0d cycles early", HEADER_WAIT);
  end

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

  // check the sequencer's own rules
  always @(posedge clk) begin
    if (checks_armed && release_armed == 2'b11 && release_timer[0] == 6'd0 && release_timer[1] == 6'd0) begin
      $error("sequencer: both banks released in one cycle");
    end
    if (checks_armed && update_go && issuing) begin
      $error("sequencer: UPDATE and another command in one cycle");
    end
    if (checks_armed && issue_load && update_needed[subband]) begin
      $error("sequencer: LOAD of subband %0d before its update", subband);
    end
  end
`endif

endmodule
