// Tile control

module ice_tile_control
  import ice_pkg::*;
#(
  // the default is the package constant of the same name
  /* verilator lint_off VARHIDDEN */
  parameter int MACS = ice_pkg::MACS
  /* verilator lint_on VARHIDDEN */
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
  output logic [2:0]               schedule_window,
  output logic [3:0]               schedule_position,
  input  logic [MACS-1:0][4:0]     entry_row,
  input  logic [MACS-1:0][4:0]     entry_column,
  input  logic [MACS-1:0]          product_used,
  input  logic [MACS-1:0][5:0]     product_entry,
  input  logic [MACS-1:0][4:0]     product_vector,
  input  logic [MACS-1:0]          product_conj,
  input  logic [MACS-1:0][1:0]     product_slot,
  input  logic [43:0]              diagonal,

  // sample file reads, port 2l for x_i and port 2l + 1 for x_j or v
  output logic [2*MACS-1:0]        sample_read_enable,
  output logic [2*MACS-1:0][5:0]   sample_read_index,

  // accumulator file
  output logic [MACS-1:0]          acc_read_enable,
  output logic [MACS-1:0][5:0]     acc_read_index,
  output logic [43:0]              acc_write_select,
  output logic [3:0]               acc_write_load,

  // MAC lanes, with a copy of each add select for every half of a part
  output logic                     mac_power,
  output logic [MACS-1:0]          mac_conj_a,
  output logic                     mac_conj_b,
  output logic [3:0]               mac_add_acc,
  output logic [MACS-1:0][3:0]     mac_add_sum,

  // row registers of the lanes
  output logic [MACS-1:0][3:0]     row_load,
  output logic [MACS-1:0][3:0]     row_clear,

  // fold
  output logic                     header_shift,
  input  logic [2:0]               current_subband,
  output logic                     lookup_previous,
  output logic [MACS-1:0][4:0]     lookup_row,
  output logic [MACS-1:0][4:0]     lookup_column,
  output logic                     fold_read,
  output logic [7:0]               fold_read_address,
  output logic                     fold_take,
  output logic                     fold_second,
  output logic                     fold_from_acc,
  output logic                     fold_alone,
  output logic [2:0]               fold_subband,
  output logic                     fold_parity,
  output logic                     fold_first,
  output logic                     fold_last,
  output logic [7:0]               fold_address,
  input  logic                     fold_busy,

  // averaging update
  output logic                     update_start,
  input  logic                     update_done,

  // peaks
  output logic [2:0]               peak_subband,
  output logic                     peak_clear,

  // averaged bank for LOAD and SAVE
  output logic                     load_read,
  output logic                     save_write,
  output logic [7:0]               mover_address,
  output logic                     load_matrix,
  output logic                     load_trace_add_even,
  output logic                     load_trace_add_odd,
  output logic                     load_trace_clear,
  output logic                     save_word_enable,
  output logic                     save_word_bank,
  output logic [3:0]               save_word_index,

  // partial values and done
  output logic                     part_valid,
  output logic                     part_max,
  output logic [4:0]               part_tag,
  output logic [2:0]               part_source,
  output logic [3:0]               part_row,
  output logic                     cmd_done
);

  localparam int ELEMENT_LAST = element_cycles(MACS) - 1;
  localparam int WINDOWS = lane_windows(MACS);
  localparam int POSITION_LAST = WINDOW_CYCLES - 1;

  // At MACS = 2 the last sum of a window leaves in the first cycle of the
  // next, so the count runs one position into a window without products.
  localparam int END_WINDOW = MACS == 2 ? WINDOWS : WINDOWS - 1;
  localparam int END_POSITION = MACS == 2 ? 0 : POSITION_LAST;

  // part_source codes
  localparam logic [2:0] PART_HOLD0 = 3'd0;
  localparam logic [2:0] PART_SUM0  = 3'd1;
  localparam logic [2:0] PART_HOLD1 = 3'd2;
  localparam logic [2:0] PART_SUM1  = 3'd3;
  localparam logic [2:0] PART_WORD  = 3'd4;
  localparam logic [2:0] PART_TRACE = 3'd5;
  localparam logic [2:0] PART_PEAK  = 3'd6;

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
    logic [3:0] position;
  } stage_t;

  typedef struct packed {
    logic       used;
    logic       first;
    logic       last;
    logic [1:0] slot;
  } product_t;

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
                      stage_q[0].count == 6'(END_WINDOW) && stage_q[0].position == 4'(END_POSITION) :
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
      stage_q[0].position <= '0;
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
      stage_q[0].position <= '0;
    end else begin
      if (stage0_end) begin
        stage_q[0].valid <= 1'b0;
      end
      if (stage_q[0].power && stage_q[0].position != 4'(POSITION_LAST)) begin
        stage_q[0].position <= stage_q[0].position + 4'd1;
      end else begin
        stage_q[0].position <= '0;
        stage_q[0].count <= stage_q[0].count + 6'd1;
      end
    end
    if (rst) begin
      for (int n = 0; n < 8; n++) begin
        stage_q[n].valid <= 1'b0;
      end
      stage_q[0].count <= '0;
      stage_q[0].position <= '0;
    end
  end

  // Shift the headers in the first cycle of a PRB's first element. A register
  // drives the clock gate's enable, which must settle early in the cycle.
  always_ff @(posedge clk) begin
    header_shift <= !rst && launch && launch_first;
  end

  // schedule lookups
  assign schedule_cycle = stage_q[0].count;
  assign schedule_window = stage_q[0].count[2:0];
  assign schedule_position = stage_q[0].position;

  // stage 1: select the file reads

  logic [MACS-1:0]      power_read_q;
  logic [MACS-1:0][5:0] power_entry_q;
  logic [MACS-1:0]      conj1_q;
  logic [MACS-1:0]      conj2_q;
  logic                 power2_q;
  product_t [5:1][MACS-1:0] product_q;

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
      product_q[1][l].used <= stage_q[0].valid && stage_q[0].power && product_used[l];
      product_q[1][l].first <= stage_q[0].position == '0 || !product_q[1][l].used ||
                               product_slot[l] != product_q[1][l].slot;
      product_q[1][l].last <= 1'b0;
      product_q[1][l].slot <= product_slot[l];
      lookup_row[l] <= entry_row[l];
      lookup_column[l] <= entry_column[l];

      // a row's products follow each other, so it ends where the next product's slot differs
      product_q[2][l] <= product_q[1][l];
      product_q[2][l].last <= stage_q[1].position == 4'(POSITION_LAST) ||
                              !(stage_q[0].valid && stage_q[0].power && product_used[l]) ||
                              product_slot[l] != product_q[1][l].slot;
    end
    for (int n = 3; n < 6; n++) begin
      product_q[n] <= product_q[n - 1];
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

  // Stage 5: add into the entry, or into the row's running sum after its first
  // product. Each select is registered four times, once for every half of a
  // part, since one copy would drive over a hundred adder inputs.
  always_ff @(posedge clk) begin
    mac_add_acc <= {4{stage_q[4].valid && !stage_q[4].power && !stage_q[4].first}};
    for (int l = 0; l < MACS; l++) begin
      mac_add_sum[l] <= {4{product_q[4][l].used && !product_q[4][l].first}};
    end
  end

  // send the row sums of a window, and keep each row's sum until then

  logic       send_next;
  logic       send_lane_next;
  logic [1:0] send_slot_next;
  logic [2:0] send_window_next;
  logic       send_late_next;
  logic       bypass_next;
  logic       send_q;
  logic       send_lane_q;
  logic [1:0] send_slot_q;
  logic [4:0] send_tag_q;
  logic       bypass_q;

  if (MACS == 2) begin : g_send_two
    // lane 0 at positions 4, 6, 8 and 10, lane 1 one later, its last in the next window
    always_comb begin
      send_late_next = stage_q[5].position == '0 && stage_q[5].count != '0;
      send_next = stage_q[5].valid && stage_q[5].power &&
                  (send_late_next || (stage_q[5].position >= 4'd4 && stage_q[5].count < 6'(WINDOWS)));
      if (send_late_next) begin
        send_lane_next = 1'b1;
        send_slot_next = 2'd3;
        send_window_next = 3'(stage_q[5].count - 6'd1);
      end else begin
        send_lane_next = stage_q[5].position[0];
        send_slot_next = 2'((stage_q[5].position - 4'd4) >> 1);
        send_window_next = stage_q[5].count[2:0];
      end
    end
  end else begin : g_send_one
    // positions 7 to 10
    always_comb begin
      send_late_next = 1'b0;
      send_next = stage_q[5].valid && stage_q[5].power && stage_q[5].position >= 4'd7;
      send_lane_next = 1'b0;
      send_slot_next = 2'(stage_q[5].position - 4'd7);
      send_window_next = stage_q[5].count[2:0];
    end
  end

  // a row that ends at its own send leaves straight from the running sum
  always_comb begin
    int lane;
    lane = MACS == 2 ? int'(send_lane_next) : 0;
    bypass_next = send_next && !send_late_next && product_q[5][lane].used &&
                  product_q[5][lane].last && product_q[5][lane].slot == send_slot_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_q <= 1'b0;
      row_load <= '0;
      row_clear <= '0;
    end else begin
      send_q <= send_next;
      for (int l = 0; l < MACS; l++) begin
        for (int r = 0; r < 4; r++) begin
          row_load[l][r] <= product_q[5][l].used && product_q[5][l].last &&
                            product_q[5][l].slot == 2'(r) &&
                            !(bypass_next && int'(send_lane_next) == l);
          row_clear[l][r] <= send_next && int'(send_lane_next) == l && send_slot_next == 2'(r);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    send_lane_q <= send_lane_next;
    send_slot_q <= send_slot_next;
    bypass_q <= bypass_next;
    if (MACS == 2) begin
      send_tag_q <= {send_lane_next, send_window_next[1:0], send_slot_next};
    end else begin
      send_tag_q <= {send_window_next, send_slot_next};
    end
  end

  // Decide fold words one stage ahead and register them. A read goes out two
  // cycles before the word's first entry reaches the fold. Odd words come from
  // the accumulator reads, even words from the write-back.
  logic       odd_read;
  logic       even_read;
  logic       odd_take;
  logic       even_take;
  logic       take_second;
  logic [4:0] odd_word;
  logic [4:0] even_word;
  logic [4:0] take_word;

  if (MACS == 2) begin : g_words_two
    assign odd_read = stage_q[2].valid && stage_q[2].fold_odd && stage_q[2].count[0];
    assign even_read = stage_q[3].valid && stage_q[3].fold_even && !stage_q[3].count[0];
    assign odd_take = stage_q[4].valid && stage_q[4].fold_odd && stage_q[4].count[0];
    assign even_take = stage_q[5].valid && stage_q[5].fold_even && !stage_q[5].count[0];
    assign take_second = 1'b0;
    assign odd_word = stage_q[2].count[4:0];
    assign even_word = stage_q[3].count[4:0];
    assign take_word = odd_take ? stage_q[4].count[4:0] : stage_q[5].count[4:0];
  end else begin : g_words_one
    assign odd_read = 1'b0;
    assign even_read = stage_q[3].valid && stage_q[3].fold_even && !stage_q[3].count[0];
    assign odd_take = 1'b0;
    assign even_take = stage_q[5].valid && stage_q[5].fold_even;
    assign take_second = stage_q[5].count[0];
    assign odd_word = '0;
    assign even_word = stage_q[3].count[5:1];
    assign take_word = stage_q[5].count[5:1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_read <= 1'b0;
      fold_take <= 1'b0;
    end else begin
      fold_read <= odd_read || even_read;
      fold_take <= odd_take || even_take;
    end
  end

  always_ff @(posedge clk) begin
    fold_read_address <= odd_read ? stage_q[2].base + 8'(odd_word) : stage_q[3].base + 8'(even_word);
    fold_second <= take_second;
    fold_from_acc <= odd_take;
    fold_alone <= odd_take ? stage_q[4].alone : stage_q[5].alone;
    fold_subband <= odd_take ? stage_q[4].subband : stage_q[5].subband;
    fold_parity <= odd_take;
    fold_address <= (odd_take ? stage_q[4].base : stage_q[5].base) + 8'(take_word);
    if (MACS == 2) begin
      fold_first <= take_word == (odd_take ? 5'd1 : 5'd0);
      fold_last <= take_word == (odd_take ? 5'd21 : 5'd20);
    end else begin
      fold_first <= take_word == 5'd0;
      fold_last <= take_word == 5'd21;
    end
  end

  // write the accumulator file from stage 6, or from LOAD as words return

  logic [3:1]      return_q;
  logic [3:1]      return_vector_q;
  logic [3:1]      return_last_q;
  logic [3:1][4:0] return_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_write_select <= '0;
      acc_write_load <= '0;
    end else begin
      acc_write_select <= '0;
      acc_write_load <= '0;
      if (stage_q[5].valid && !stage_q[5].power && !stage_q[5].drain) begin
        for (int l = 0; l < MACS; l++) begin
          acc_write_select[MACS * stage_q[5].count + l] <= 1'b1;
        end
      end
      if (return_q[2] && !return_vector_q[2]) begin
        acc_write_select[2 * return_word_q[2]] <= 1'b1;
        acc_write_select[2 * return_word_q[2] + 1] <= 1'b1;
        acc_write_load <= '1;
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

  // LOAD: six matrix words, the nine vector words if asked, then the other sixteen.
  // The vector words then follow the last row sums of an ITERATE that the LOAD
  // overlaps, while the first matrix words are written once its file reads end.

  logic       load_active_q;
  logic [4:0] load_count_q;
  logic       load_vector_q;
  logic [7:0] load_base_q;
  logic [7:0] vector_base_q;
  logic       save_bank_q;
  logic       load_issue;
  logic [4:0] load_index;
  logic       load_with_vector;
  logic       load_is_vector;
  logic       load_is_last;
  logic [4:0] load_word;

  assign load_issue = command_load || load_active_q;
  assign load_index = command_load ? '0 : load_count_q;
  assign load_with_vector = command_load ? cmd_flags[0] : load_vector_q;
  assign load_is_vector = load_with_vector && load_index >= 5'd6 && load_index < 5'd15;
  assign load_is_last = load_index == (load_with_vector ? 5'd30 : 5'd21);

  always_comb begin
    if (!load_with_vector || load_index < 5'd6) begin
      load_word = load_index;
    end else if (load_is_vector) begin
      load_word = load_index - 5'd6;
    end else begin
      load_word = load_index - 5'd9;
    end
  end

  assign load_read = load_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_active_q <= 1'b0;
      load_count_q <= '0;
    end else if (load_issue) begin
      load_active_q <= !load_is_last;
      load_count_q <= load_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (command_load || command_save) begin
      load_vector_q <= cmd_flags[0];
      save_bank_q <= cmd_bank;
      load_base_q <= 8'(cmd_subband) * 8'd22;
      vector_base_q <= 8'(VECTOR_BASE) + 8'(cmd_subband) * 8'd9;
    end
  end

  // words return three cycles after their request
  always_ff @(posedge clk) begin
    if (rst) begin
      return_q <= '0;
    end else begin
      return_q <= {return_q[2:1], load_issue};
    end
  end

  always_ff @(posedge clk) begin
    return_vector_q <= {return_vector_q[2:1], load_is_vector};
    return_last_q <= {return_last_q[2:1], load_is_last};
    return_word_q <= {return_word_q[2:1], load_word};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_matrix <= 1'b0;
    end else begin
      load_matrix <= return_q[2] && !return_vector_q[2];
    end
  end

  // the diagonal flags of the word that returns next
  logic diagonal_even_q;
  logic diagonal_odd_q;

  always_ff @(posedge clk) begin
    diagonal_even_q <= diagonal[6'(2 * return_word_q[2])];
    diagonal_odd_q <= diagonal[6'(2 * return_word_q[2] + 1)];
  end

  assign load_trace_clear = command_load;
  assign load_trace_add_even = load_matrix && diagonal_even_q;
  assign load_trace_add_odd = load_matrix && diagonal_odd_q;

  // SAVE: read the nine vector words and write them, from the command cycle on

  logic       save_active_q;
  logic [3:0] save_count_q;
  logic       save_q;
  logic [3:0] save_index_q;
  logic       save_issue;

  assign save_issue = command_save || save_active_q;
  assign save_word_enable = save_issue;
  assign save_word_bank = command_save ? cmd_bank : save_bank_q;
  assign save_word_index = command_save ? '0 : save_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      save_active_q <= 1'b0;
      save_count_q <= '0;
      save_q <= 1'b0;
    end else begin
      if (save_issue) begin
        save_active_q <= save_word_index != 4'd8;
        save_count_q <= save_word_index + 4'd1;
      end
      save_q <= save_issue;
    end
  end

  always_ff @(posedge clk) begin
    save_index_q <= save_word_index;
  end

  assign save_write = save_q;

  always_comb begin
    if (save_q) begin
      mover_address = vector_base_q + 8'(save_index_q);
    end else if (command_load) begin
      mover_address = 8'(cmd_subband) * 8'd22;
    end else if (load_is_vector) begin
      mover_address = vector_base_q + 8'(load_word);
    end else begin
      mover_address = load_base_q + 8'(load_word);
    end
  end

  // PEAKS: send one subband a cycle from the command cycle on, then clear

  logic       peaks_active_q;
  logic [2:0] peaks_count_q;
  logic       peaks_issue;

  assign peaks_issue = command_peaks || peaks_active_q;
  assign peak_subband = command_peaks ? '0 : peaks_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      peaks_active_q <= 1'b0;
      peaks_count_q <= '0;
      peak_clear <= 1'b0;
    end else begin
      if (peaks_issue) begin
        peaks_active_q <= peak_subband != 3'd7;
        peaks_count_q <= peak_subband + 3'd1;
      end
      peak_clear <= peaks_issue && peak_subband == 3'd7;
    end
  end

  // choose the partial value

  always_comb begin
    part_valid = 1'b1;
    part_max = 1'b0;
    part_tag = '0;
    part_source = PART_HOLD0;
    part_row = '0;
    if (send_q) begin
      part_tag = send_tag_q;
      part_row[send_slot_q] = 1'b1;
      if (send_lane_q) begin
        part_source = bypass_q ? PART_SUM1 : PART_HOLD1;
      end else begin
        part_source = bypass_q ? PART_SUM0 : PART_HOLD0;
      end
    end else if (return_q[3] && return_vector_q[3]) begin
      part_max = 1'b1;
      part_tag = return_word_q[3];
      part_source = PART_WORD;
    end else if (return_q[3] && return_last_q[3]) begin
      part_tag = 5'd16;
      part_source = PART_TRACE;
    end else if (peaks_issue) begin
      part_max = 1'b1;
      part_tag = 5'(peak_subband);
      part_source = PART_PEAK;
    end else begin
      part_valid = 1'b0;
    end
  end

  // the top keeps commands apart, so no two values meet and no ITERATE cuts into another command
  assert property (@(posedge clk) disable iff (rst)
                   32'(send_q) + 32'(return_q[3] && (return_vector_q[3] || return_last_q[3])) +
                   32'(peaks_issue) <= 1)
    else $error("two partial values in one cycle");

  assert property (@(posedge clk) disable iff (rst)
                   !(command_iterate && stage_q[0].valid && !stage0_end))
    else $error("ITERATE while the lanes are busy");

  // LOAD writes the accumulator file before the reads of an ITERATE or after them, never between
  assert property (@(posedge clk) disable iff (rst)
                   !(acc_write_load[0] && stage_q[1].valid && stage_q[1].power &&
                     stage_q[1].count < 6'(WINDOWS) && stage_q[2].valid && stage_q[2].power))
    else $error("LOAD writes the accumulator file while ITERATE reads it");

  assign cmd_done = (drain_wait_q && !pending_q && !lanes_busy && !fold_busy) ||
                    update_done || (return_q[3] && return_last_q[3]) ||
                    (save_q && save_index_q == 4'd8);

endmodule
