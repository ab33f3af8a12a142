// Tile control

module ice_tile_control
  import ice_pkg::*;
#(
  parameter int MACS = 2
) (
  input  logic                     clk,
  input  logic                     rst,

  // command
  input  logic                     cmd_valid,
  input  logic [2:0]               cmd_op,
  input  logic                     cmd_bank,
  input  logic [2:0]               cmd_subband,
  input  logic [1:0]               cmd_flags,

  // schedule table
  output logic [5:0]               schedule_cycle,
  output logic [4:0]               schedule_window,
  output logic [1:0]               schedule_slot,
  input  logic [MACS-1:0][4:0]     entry_row,
  input  logic [MACS-1:0][4:0]     entry_column,
  input  logic [MACS-1:0]          product_used,
  input  logic [MACS-1:0][5:0]     product_entry,
  input  logic [MACS-1:0][4:0]     product_vector,
  input  logic [MACS-1:0]          product_conj,
  input  logic [43:0]              diagonal,

  // sample file reads, port 2l for x_i and port 2l + 1 for x_j or v
  output logic [2*MACS-1:0]        sample_read_enable,
  output logic [2*MACS-1:0][5:0]   sample_read_index,

  // accumulator file
  output logic [MACS-1:0]          acc_read_enable,
  output logic [MACS-1:0][5:0]     acc_read_index,
  output logic [43:0]              acc_write_select,
  output logic                     acc_write_load,

  // MAC lanes
  output logic                     mac_power,
  output logic [MACS-1:0]          mac_conj_a,
  output logic                     mac_conj_b,
  output logic                     mac_add_acc,
  output logic                     mac_add_sum,

  // fold
  output logic                     header_shift,
  input  logic [2:0]               current_subband,
  output logic                     lookup_previous,
  output logic [MACS-1:0][4:0]     lookup_row,
  output logic [MACS-1:0][4:0]     lookup_column,
  output logic                     fold_read,
  output logic [7:0]               fold_address,
  output logic                     fold_word,
  output logic                     fold_from_acc,
  output logic                     fold_hold,
  output logic                     fold_write_alone,
  output logic [2:0]               fold_subband,
  output logic                     fold_first,
  output logic                     fold_last,
  input  logic                     fold_busy,

  // averaging update
  output logic                     update_start,
  input  logic                     update_done,

  // peaks
  output logic                     peak_read,
  output logic [2:0]               peak_subband,
  output logic                     peak_clear,

  // averaged bank for LOAD and SAVE
  output logic                     load_read,
  output logic                     save_write,
  output logic [7:0]               mover_address,
  output logic                     load_matrix,
  output logic                     load_vector,
  output logic                     load_trace_add_even,
  output logic                     load_trace_add_odd,
  output logic                     load_trace_clear,
  output logic [7:0]               load_group,
  output logic [1:0]               load_offset,
  output logic                     save_word_enable,
  output logic                     save_word_bank,
  output logic [3:0]               save_word_index,

  // partial values and done
  output logic                     part_valid,
  output logic                     part_max,
  output logic [4:0]               part_tag,
  output logic [2:0]               part_source,
  output logic                     cmd_done
);

  localparam int ELEMENT_LAST = element_cycles(MACS) - 1;
  localparam int ROW_LAST = RECEIVERS / MACS - 1;

  // part_source codes
  localparam logic [2:0] PART_LANE0 = 3'd0;
  localparam logic [2:0] PART_LANE1 = 3'd1;
  localparam logic [2:0] PART_WORD  = 3'd2;
  localparam logic [2:0] PART_TRACE = 3'd3;
  localparam logic [2:0] PART_PEAK  = 3'd4;

  typedef struct packed {
    logic       valid;
    logic       power;
    logic       first;
    logic       drain;
    logic       bank;
    logic       fold_odd;
    logic       fold_even;
    logic       alone;
    logic [2:0] subband;
    logic [7:0] base;
    logic [5:0] count;
    logic [1:0] slot;
  } stage_t;

  // decode the command

  logic command_element;
  logic command_drain;
  logic command_peaks;
  logic command_update;
  logic command_load;
  logic command_iterate;
  logic command_save;

  assign command_element = cmd_valid && cmd_op == OP_ELEMENT;
  assign command_drain = cmd_valid && cmd_op == OP_DRAIN;
  assign command_peaks = cmd_valid && cmd_op == OP_PEAKS;
  assign command_update = cmd_valid && cmd_op == OP_UPDATE;
  assign command_load = cmd_valid && cmd_op == OP_LOAD;
  assign command_iterate = cmd_valid && cmd_op == OP_ITERATE;
  assign command_save = cmd_valid && cmd_op == OP_SAVE;

  assign update_start = command_update;

  // Launch elements on even cycles only. Every fold read of the slot bank then
  // falls on one parity and every write on the other, whatever the spacing.

  logic       phase_q;
  logic       pending_q;
  logic       pending_drain_q;
  logic       pending_bank_q;
  logic [1:0] pending_flags_q;
  logic       launch;
  logic       launch_drain;
  logic       launch_bank;
  logic       launch_first;
  logic       launch_last;
  logic [7:0][1:0] written_q;
  logic       drain_wait_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
      pending_q <= (command_element || (command_drain && MACS == 2)) && !phase_q;
    end
  end

  always_ff @(posedge clk) begin
    if (command_element || command_drain) begin
      pending_drain_q <= command_drain;
      pending_bank_q <= cmd_bank;
      pending_flags_q <= cmd_flags;
    end
  end

  assign launch = phase_q && (pending_q || command_element || (command_drain && MACS == 2));
  assign launch_drain = pending_q ? pending_drain_q : command_drain;
  assign launch_bank = pending_q ? pending_bank_q : cmd_bank;
  assign launch_first = !launch_drain && (pending_q ? pending_flags_q[0] : cmd_flags[0]);
  assign launch_last = !launch_drain && (pending_q ? pending_flags_q[1] : cmd_flags[1]);

  // decide what the launched element folds
  logic launch_fold_odd;
  logic launch_fold_even;
  logic launch_alone;

  if (MACS == 2) begin : g_fold_two
    logic prb_valid_q;

    // the accumulator file holds a PRB sum whose odd words are still to fold
    always_ff @(posedge clk) begin
      if (rst) begin
        prb_valid_q <= 1'b0;
      end else if (command_load) begin
        prb_valid_q <= 1'b0;
      end else if (launch && launch_last) begin
        prb_valid_q <= 1'b1;
      end else if (launch && (launch_first || launch_drain)) begin
        prb_valid_q <= 1'b0;
      end
    end

    assign launch_fold_odd = (launch_first || launch_drain) && prb_valid_q;
    assign launch_fold_even = launch_last;
    assign launch_alone = launch_fold_odd ? !written_q[current_subband][1] :
                                            !written_q[current_subband][0];
  end else begin : g_fold_one
    assign launch_fold_odd = 1'b0;
    assign launch_fold_even = launch_last;
    assign launch_alone = !written_q[current_subband][0];
  end

  always_ff @(posedge clk) begin
    if (rst || peak_clear) begin
      written_q <= '0;
    end else if (launch && launch_fold_even) begin
      written_q[current_subband][0] <= 1'b1;
      if (MACS == 1) begin
        written_q[current_subband][1] <= 1'b1;
      end
    end else if (launch && launch_fold_odd) begin
      written_q[current_subband][1] <= 1'b1;
    end
  end

  // a PRB has six elements, so no element is both first and last
  assert property (@(posedge clk) disable iff (rst) !(launch && launch_first && launch_last))
    else $error("ELEMENT with both first and last flags");

  // count the cycles of the command in stage 0 and pass them down the stages

  stage_t [7:0] stage_q;
  logic         stage0_end;

  assign stage0_end = stage_q[0].power ?
                      stage_q[0].slot == 2'd2 && stage_q[0].count == 6'(ROW_LAST) :
                      stage_q[0].count == 6'(ELEMENT_LAST);

  always_ff @(posedge clk) begin
    for (int n = 1; n < 8; n++) begin
      stage_q[n] <= stage_q[n - 1];
    end
    if (launch) begin
      stage_q[0].valid <= 1'b1;
      stage_q[0].power <= 1'b0;
      stage_q[0].first <= launch_first;
      stage_q[0].drain <= launch_drain;
      stage_q[0].bank <= launch_bank;
      stage_q[0].fold_odd <= launch_fold_odd;
      stage_q[0].fold_even <= launch_fold_even;
      stage_q[0].alone <= launch_alone;
      stage_q[0].subband <= current_subband;
      stage_q[0].base <= 8'(current_subband) * 8'd22;
      stage_q[0].count <= '0;
      stage_q[0].slot <= '0;
    end else if (command_iterate) begin
      stage_q[0].valid <= 1'b1;
      stage_q[0].power <= 1'b1;
      stage_q[0].first <= 1'b0;
      stage_q[0].drain <= 1'b0;
      stage_q[0].bank <= cmd_bank;
      stage_q[0].fold_odd <= 1'b0;
      stage_q[0].fold_even <= 1'b0;
      stage_q[0].alone <= 1'b0;
      stage_q[0].subband <= '0;
      stage_q[0].base <= '0;
      stage_q[0].count <= '0;
      stage_q[0].slot <= '0;
    end else begin
      if (stage0_end) begin
        stage_q[0].valid <= 1'b0;
      end
      if (stage_q[0].power && stage_q[0].slot != 2'd2) begin
        stage_q[0].slot <= stage_q[0].slot + 2'd1;
      end else begin
        stage_q[0].slot <= '0;
        stage_q[0].count <= stage_q[0].count + 6'd1;
      end
    end
    if (rst) begin
      for (int n = 0; n < 8; n++) begin
        stage_q[n].valid <= 1'b0;
      end
      stage_q[0].count <= '0;
      stage_q[0].slot <= '0;
    end
  end

  // shift the headers in the first cycle of a PRB's first element
  assign header_shift = stage_q[0].valid && !stage_q[0].power && stage_q[0].first &&
                        stage_q[0].count == '0;

  // schedule lookups
  assign schedule_cycle = stage_q[0].count;
  assign schedule_window = stage_q[0].count[4:0];
  assign schedule_slot = stage_q[0].slot;

  // stage 1: select the file reads

  logic [MACS-1:0]      power_read_q;
  logic [MACS-1:0][5:0] power_entry_q;
  logic [MACS-1:0]      conj1_q;
  logic [MACS-1:0]      conj2_q;
  logic                 power2_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < MACS; l++) begin
      if (stage_q[0].power) begin
        sample_read_enable[2 * l] <= 1'b0;
        sample_read_enable[2 * l + 1] <= stage_q[0].valid && product_used[l];
        sample_read_index[2 * l] <= '0;
        sample_read_index[2 * l + 1] <= {stage_q[0].bank, product_vector[l]};
      end else begin
        sample_read_enable[2 * l] <= stage_q[0].valid && !stage_q[0].drain;
        sample_read_enable[2 * l + 1] <= stage_q[0].valid && !stage_q[0].drain;
        sample_read_index[2 * l] <= {stage_q[0].bank, entry_row[l]};
        sample_read_index[2 * l + 1] <= {stage_q[0].bank, entry_column[l]};
      end
      power_read_q[l] <= stage_q[0].valid && stage_q[0].power && product_used[l];
      power_entry_q[l] <= product_entry[l];
      conj1_q[l] <= stage_q[0].power && product_conj[l];
      lookup_row[l] <= entry_row[l];
      lookup_column[l] <= entry_column[l];
    end
    lookup_previous <= stage_q[0].first;
  end

  // stage 2: control the operands
  always_ff @(posedge clk) begin
    conj2_q <= conj1_q;
    power2_q <= stage_q[1].power;
  end

  assign mac_power = power2_q;
  assign mac_conj_a = conj2_q;
  assign mac_conj_b = !power2_q;

  // accumulator reads: stage 1 in power mode, stage 3 in sample mode
  always_comb begin
    for (int l = 0; l < MACS; l++) begin
      if (stage_q[3].valid && !stage_q[3].power) begin
        acc_read_enable[l] = 1'b1;
        acc_read_index[l] = 6'(MACS) * stage_q[3].count + 6'(l);
      end else begin
        acc_read_enable[l] = power_read_q[l];
        acc_read_index[l] = power_entry_q[l];
      end
    end
  end

  // stage 5: accumulate into the entry, or into the row sum after its first product
  always_ff @(posedge clk) begin
    mac_add_acc <= stage_q[4].valid && !stage_q[4].power && !stage_q[4].first;
    mac_add_sum <= stage_q[4].valid && stage_q[4].power && stage_q[4].slot != 2'd0;
  end

  // Decide fold words one stage ahead and register them. A read goes out one
  // cycle before its word, odd words come from the accumulator reads and even
  // words from the write-back.
  logic       odd_read;
  logic       even_read;
  logic       odd_word;
  logic       even_word;
  logic       hold_word;
  logic [5:0] odd_count;
  logic [5:0] even_count;

  if (MACS == 2) begin : g_words_two
    assign odd_read = stage_q[3].valid && stage_q[3].fold_odd && stage_q[3].count[0];
    assign even_read = stage_q[4].valid && stage_q[4].fold_even && !stage_q[4].count[0];
    assign odd_word = stage_q[4].valid && stage_q[4].fold_odd && stage_q[4].count[0];
    assign even_word = stage_q[5].valid && stage_q[5].fold_even && !stage_q[5].count[0];
    assign hold_word = 1'b0;
    assign odd_count = stage_q[3].count;
    assign even_count = stage_q[4].count;
  end else begin : g_words_one
    assign odd_read = 1'b0;
    assign even_read = stage_q[4].valid && stage_q[4].fold_even && stage_q[4].count[0];
    assign odd_word = 1'b0;
    assign even_word = stage_q[5].valid && stage_q[5].fold_even && stage_q[5].count[0];
    assign hold_word = stage_q[5].valid && stage_q[5].fold_even && !stage_q[5].count[0];
    assign odd_count = '0;
    assign even_count = {1'b0, stage_q[4].count[5:1]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_read <= 1'b0;
      fold_word <= 1'b0;
      fold_hold <= 1'b0;
    end else begin
      fold_read <= odd_read || even_read;
      fold_word <= odd_word || even_word;
      fold_hold <= hold_word;
    end
  end

  always_ff @(posedge clk) begin
    if (odd_read) begin
      fold_address <= stage_q[3].base + 8'(odd_count);
    end else begin
      fold_address <= stage_q[4].base + 8'(even_count);
    end
    fold_from_acc <= odd_word;
    if (odd_word) begin
      fold_write_alone <= stage_q[4].alone;
      fold_subband <= stage_q[4].subband;
      fold_first <= stage_q[4].count == 6'd1;
      fold_last <= stage_q[4].count == 6'd21;
    end else begin
      fold_write_alone <= stage_q[5].alone;
      fold_subband <= stage_q[5].subband;
      fold_first <= stage_q[5].count == (MACS == 2 ? 6'd0 : 6'd1);
      fold_last <= stage_q[5].count == (MACS == 2 ? 6'd20 : 6'd43);
    end
  end

  // write the accumulator file from stage 6, or from LOAD as words return

  logic       load_return;
  logic [4:0] return_index_q;
  logic [4:0] return_next;
  logic [2:0] load_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_write_select <= '0;
      acc_write_load <= 1'b0;
    end else begin
      acc_write_select <= '0;
      acc_write_load <= 1'b0;
      if (stage_q[5].valid && !stage_q[5].power && !stage_q[5].drain) begin
        for (int l = 0; l < MACS; l++) begin
          acc_write_select[MACS * stage_q[5].count + l] <= 1'b1;
        end
      end
      if (load_q[1] && return_next < 5'd22) begin
        acc_write_select[2 * return_next] <= 1'b1;
        acc_write_select[2 * return_next + 1] <= 1'b1;
        acc_write_load <= 1'b1;
      end
    end
  end

  // end DRAIN once the lanes and the fold are empty

  logic lanes_busy;

  always_comb begin
    lanes_busy = 1'b0;
    for (int n = 0; n < 8; n++) begin
      lanes_busy = lanes_busy || stage_q[n].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_wait_q <= 1'b0;
    end else if (command_drain) begin
      drain_wait_q <= 1'b1;
    end else if (drain_wait_q && !pending_q && !lanes_busy && !fold_busy) begin
      drain_wait_q <= 1'b0;
    end
  end

  // LOAD: read 22 matrix words, then the nine vector words if asked

  logic       load_active_q;
  logic [4:0] load_count_q;
  logic       load_with_vector_q;
  logic       load_bank_q;
  logic [7:0] load_base_q;
  logic [7:0] vector_base_q;
  logic [2:0] load_last_q;
  logic       load_finish_q;
  logic       diagonal_even_q;
  logic       diagonal_odd_q;

  assign load_read = load_active_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active_q <= 1'b0;
      load_count_q <= '0;
    end else if (command_load) begin
      load_active_q <= 1'b1;
      load_count_q <= '0;
    end else if (load_active_q) begin
      load_count_q <= load_count_q + 5'd1;
      if (load_count_q == (load_with_vector_q ? 5'd30 : 5'd21)) begin
        load_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_load || command_save) begin
      load_with_vector_q <= cmd_flags[0];
      load_bank_q <= cmd_bank;
      load_base_q <= 8'(cmd_subband) * 8'd22;
      vector_base_q <= 8'(VECTOR_BASE) + 8'(cmd_subband) * 8'd9;
    end
  end

  // words return three cycles after their request
  always_ff @(posedge clk) begin
    if (rst) begin
      load_q <= '0;
      load_finish_q <= 1'b0;
    end else begin
      load_q <= {load_q[1:0], load_read};
      load_finish_q <= load_return && load_last_q[2];
    end
  end

  // the word that returns next, with its diagonal flags and its group write
  assign return_next = load_active_q || load_q != '0 ? return_index_q + 5'(load_return) : '0;

  always_ff @(posedge clk) begin
    load_last_q <= {load_last_q[1:0], load_count_q == (load_with_vector_q ? 5'd30 : 5'd21)};
    return_index_q <= rst ? '0 : return_next;
    diagonal_even_q <= diagonal[2 * return_next];
    diagonal_odd_q <= diagonal[2 * return_next + 1];
  end

  always_ff @(posedge clk) begin
    logic [4:0] word;
    logic [1:0] group;
    word = return_next - 5'd22;
    group = word[2:1] - 2'd1;
    if (rst) begin
      load_matrix <= 1'b0;
      load_vector <= 1'b0;
      load_group <= '0;
    end else begin
      load_matrix <= load_q[1] && return_next < 5'd22;
      load_vector <= load_q[1] && return_next >= 5'd22;
      load_group <= '0;
      if (load_q[1] && return_next >= 5'd22 && word[0] == 1'b0 && word != 5'd0) begin
        load_group[{load_bank_q, group}] <= 1'b1;
      end
    end
    load_offset <= group;
  end

  assign load_return = load_q[2];
  assign load_trace_clear = command_load;
  assign load_trace_add_even = load_matrix && diagonal_even_q;
  assign load_trace_add_odd = load_matrix && diagonal_odd_q;

  // SAVE: write nine vector words

  logic       save_active_q;
  logic [3:0] save_count_q;
  logic       save_q;
  logic [3:0] save_index_q;
  logic       save_finish_q;

  assign save_word_enable = save_active_q;
  assign save_word_bank = load_bank_q;
  assign save_word_index = save_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      save_active_q <= 1'b0;
      save_count_q <= '0;
      save_q <= 1'b0;
      save_finish_q <= 1'b0;
    end else begin
      if (command_save) begin
        save_active_q <= 1'b1;
        save_count_q <= '0;
      end else if (save_active_q) begin
        save_count_q <= save_count_q + 4'd1;
        if (save_count_q == 4'd8) begin
          save_active_q <= 1'b0;
        end
      end
      save_q <= save_active_q;
      save_finish_q <= save_q && save_index_q == 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    save_index_q <= save_count_q;
  end

  assign save_write = save_q;

  always_comb begin
    if (save_q) begin
      mover_address = vector_base_q + 8'(save_index_q);
    end else if (load_count_q < 5'd22) begin
      mover_address = load_base_q + 8'(load_count_q);
    end else begin
      mover_address = vector_base_q + 8'(load_count_q - 5'd22);
    end
  end

  // PEAKS: read one subband a cycle, then clear

  logic       peaks_active_q;
  logic [2:0] peaks_count_q;
  logic [1:0] peaks_q;
  logic [2:0] peaks_tag1_q;
  logic [2:0] peaks_tag2_q;
  logic       peaks_last_q;

  assign peak_read = peaks_active_q;
  assign peak_subband = peaks_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      peaks_active_q <= 1'b0;
      peaks_count_q <= '0;
      peaks_q <= '0;
      peaks_last_q <= 1'b0;
    end else begin
      if (command_peaks) begin
        peaks_active_q <= 1'b1;
        peaks_count_q <= '0;
      end else if (peaks_active_q) begin
        peaks_count_q <= peaks_count_q + 3'd1;
        if (peaks_count_q == 3'd7) begin
          peaks_active_q <= 1'b0;
        end
      end
      peaks_q <= {peaks_q[0], peaks_active_q};
      peaks_last_q <= peaks_active_q && peaks_count_q == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    peaks_tag1_q <= peaks_count_q;
    peaks_tag2_q <= peaks_tag1_q;
  end

  assign peak_clear = peaks_last_q;

  // choose the partial value

  logic       row_done0;
  logic       row_done1_q;
  logic [4:0] row1_q;

  assign row_done0 = stage_q[6].valid && stage_q[6].power && stage_q[6].slot == 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_done1_q <= 1'b0;
    end else begin
      row_done1_q <= row_done0 && MACS == 2;
    end
  end

  always_ff @(posedge clk) begin
    row1_q <= stage_q[6].count[4:0] + 5'd16;
  end

  always_comb begin
    part_valid = 1'b1;
    part_max = 1'b0;
    part_tag = '0;
    part_source = PART_LANE0;
    if (row_done0) begin
      part_tag = stage_q[6].count[4:0];
    end else if (row_done1_q) begin
      part_tag = row1_q;
      part_source = PART_LANE1;
    end else if (load_vector) begin
      part_max = 1'b1;
      part_tag = return_index_q - 5'd22;
      part_source = PART_WORD;
    end else if (load_finish_q) begin
      part_tag = 5'd16;
      part_source = PART_TRACE;
    end else if (peaks_q[1]) begin
      part_max = 1'b1;
      part_tag = 5'(peaks_tag2_q);
      part_source = PART_PEAK;
    end else begin
      part_valid = 1'b0;
    end
  end

  assign cmd_done = (drain_wait_q && !pending_q && !lanes_busy && !fold_busy) ||
                    update_done || load_finish_q || save_finish_q;

endmodule
