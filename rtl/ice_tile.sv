// Eindhoven-ICE tile

module ice_tile
  import ice_pkg::*;
#(
  // the default is the package constant of the same name
  /* verilator lint_off VARHIDDEN */
  parameter int MACS = ice_pkg::MACS
  /* verilator lint_on VARHIDDEN */
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   tile_index,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         bcast_valid,
  input  logic         bcast_kind,
  input  logic         bcast_bank,
  input  logic [1:0]   bcast_beat,
  input  logic [143:0] bcast_data,

  input  logic         cmd_valid,
  input  logic [2:0]   cmd_op,
  input  logic         cmd_bank,
  input  logic [2:0]   cmd_subband,
  input  logic [1:0]   cmd_flags,
  input  logic [4:0]   cmd_exp_old,
  input  logic [4:0]   cmd_exp_new,
  input  logic [3:0]   cmd_k,
  output logic         cmd_done,

  output logic         part_valid,
  output logic         part_max,
  output logic [4:0]   part_tag,
  output logic [63:0]  part_data,

  output logic         slot_ce,
  output logic         slot_we,
  output logic [7:0]   slot_addr,
  output logic [127:0] slot_wdata,
  input  logic [127:0] slot_rdata,

  output logic         avg_ce,
  output logic         avg_we,
  output logic [7:0]   avg_addr,
  output logic [63:0]  avg_wdata,
  input  logic [63:0]  avg_rdata
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // register the inputs

  logic         rst_n_q;
  logic [3:0]   tile_index_q;
  logic         bcast_valid_q;
  logic         bcast_kind_q;
  logic         bcast_bank_q;
  logic [1:0]   bcast_beat_q;
  logic [143:0] bcast_data_q;
  logic         cmd_valid_q;
  logic [2:0]   cmd_op_q;
  logic         cmd_bank_q;
  logic [2:0]   cmd_subband_q;
  logic [1:0]   cmd_flags_q;
  logic [4:0]   cmd_exp_old_q;
  logic [4:0]   cmd_exp_new_q;
  logic [3:0]   cmd_k_q;
  logic         rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    tile_index_q <= tile_index;
    bcast_valid_q <= bcast_valid;
    bcast_kind_q <= bcast_kind;
    bcast_bank_q <= bcast_bank;
    bcast_beat_q <= bcast_beat;
    bcast_data_q <= bcast_data;
    cmd_valid_q <= cmd_valid;
    cmd_op_q <= cmd_op;
    cmd_bank_q <= cmd_bank;
    cmd_subband_q <= cmd_subband;
    cmd_flags_q <= cmd_flags;
    cmd_exp_old_q <= cmd_exp_old;
    cmd_exp_new_q <= cmd_exp_new;
    cmd_k_q <= cmd_k;
  end

  assign rst = !rst_n_q;

  // look up the schedule for each lane

  logic [5:0]           schedule_cycle;
  logic [2:0]           schedule_window;
  logic [3:0]           schedule_position;
  logic [MACS-1:0][4:0] entry_row;
  logic [MACS-1:0][4:0] entry_column;
  logic [MACS-1:0]      product_used;
  logic [MACS-1:0][5:0] product_entry;
  logic [MACS-1:0][4:0] product_vector;
  logic [MACS-1:0]      product_conj;
  logic [MACS-1:0][1:0] product_slot;
  // only lane 0's diagonal flags are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MACS-1:0][43:0] lane_diagonal;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar l = 0; l < MACS; l++) begin : g_schedule
    ice_tile_schedule #(
      .MACS (MACS),
      .LANE (l)
    ) u_schedule (
      .tile           (tile_index_q),
      .cycle          (schedule_cycle),
      .entry_row      (entry_row[l]),
      .entry_column   (entry_column[l]),
      .window         (schedule_window),
      .position       (schedule_position),
      .product_used   (product_used[l]),
      .product_entry  (product_entry[l]),
      .product_vector (product_vector[l]),
      .product_conj   (product_conj[l]),
      .product_slot   (product_slot[l]),
      .diagonal       (lane_diagonal[l])
    );
  end

  // sequence the commands

  logic [2*MACS-1:0]       sample_read_enable;
  logic [2*MACS-1:0][5:0]  sample_read_index;
  logic [2*MACS-1:0][17:0] sample_read_data;
  logic [MACS-1:0]         acc_read_enable;
  logic [MACS-1:0][5:0]    acc_read_index;
  logic [MACS-1:0][47:0]   acc_read_data;
  logic [43:0]             acc_write_select;
  logic [3:0]              acc_write_load;
  logic                    mac_power;
  logic [MACS-1:0]         mac_conj_a;
  logic                    mac_conj_b;
  logic [3:0]              mac_add_acc;
  logic [MACS-1:0][3:0]    mac_add_sum;
  logic [MACS-1:0][3:0]    row_load;
  logic [MACS-1:0][3:0]    row_clear;
  logic                    header_shift;
  logic [2:0]              current_subband;
  logic                    lookup_previous;
  logic [MACS-1:0][4:0]    lookup_row;
  logic [MACS-1:0][4:0]    lookup_column;
  logic                    fold_read;
  logic [7:0]              fold_read_address;
  logic                    fold_take;
  logic                    fold_second;
  logic                    fold_from_acc;
  logic                    fold_alone;
  logic [2:0]              fold_subband;
  logic                    fold_parity;
  logic                    fold_first;
  logic                    fold_last;
  logic [7:0]              fold_address;
  logic                    fold_busy;
  logic                    update_start;
  logic                    update_done;
  logic [2:0]              peak_subband;
  logic                    peak_clear;
  logic [45:0]             peak_value;
  logic                    load_read;
  logic                    save_write;
  logic [7:0]              mover_address;
  logic                    load_matrix;
  logic                    load_trace_add_even;
  logic                    load_trace_add_odd;
  logic                    load_trace_clear;
  logic                    save_word_enable;
  logic                    save_word_bank;
  logic [3:0]              save_word_index;
  logic                    part_valid_next;
  logic                    part_max_next;
  logic [4:0]              part_tag_next;
  logic [2:0]              part_source;
  logic [3:0]              part_row;
  logic                    cmd_done_next;

  ice_tile_control #(
    .MACS (MACS)
  ) u_control (
    .clk                 (clk),
    .rst                 (rst),
    .cmd_valid           (cmd_valid_q && !rst),
    .cmd_op              (cmd_op_q),
    .cmd_bank            (cmd_bank_q),
    .cmd_subband         (cmd_subband_q),
    .cmd_flags           (cmd_flags_q),
    .schedule_cycle      (schedule_cycle),
    .schedule_window     (schedule_window),
    .schedule_position   (schedule_position),
    .entry_row           (entry_row),
    .entry_column        (entry_column),
    .product_used        (product_used),
    .product_entry       (product_entry),
    .product_vector      (product_vector),
    .product_conj        (product_conj),
    .product_slot        (product_slot),
    .diagonal            (lane_diagonal[0]),
    .sample_read_enable  (sample_read_enable),
    .sample_read_index   (sample_read_index),
    .acc_read_enable     (acc_read_enable),
    .acc_read_index      (acc_read_index),
    .acc_write_select    (acc_write_select),
    .acc_write_load      (acc_write_load),
    .mac_power           (mac_power),
    .mac_conj_a          (mac_conj_a),
    .mac_conj_b          (mac_conj_b),
    .mac_add_acc         (mac_add_acc),
    .mac_add_sum         (mac_add_sum),
    .row_load            (row_load),
    .row_clear           (row_clear),
    .header_shift        (header_shift),
    .current_subband     (current_subband),
    .lookup_previous     (lookup_previous),
    .lookup_row          (lookup_row),
    .lookup_column       (lookup_column),
    .fold_read           (fold_read),
    .fold_read_address   (fold_read_address),
    .fold_take           (fold_take),
    .fold_second         (fold_second),
    .fold_from_acc       (fold_from_acc),
    .fold_alone          (fold_alone),
    .fold_subband        (fold_subband),
    .fold_parity         (fold_parity),
    .fold_first          (fold_first),
    .fold_last           (fold_last),
    .fold_address        (fold_address),
    .fold_busy           (fold_busy),
    .update_start        (update_start),
    .update_done         (update_done),
    .peak_subband        (peak_subband),
    .peak_clear          (peak_clear),
    .load_read           (load_read),
    .save_write          (save_write),
    .mover_address       (mover_address),
    .load_matrix         (load_matrix),
    .load_trace_add_even (load_trace_add_even),
    .load_trace_add_odd  (load_trace_add_odd),
    .load_trace_clear    (load_trace_clear),
    .save_word_enable    (save_word_enable),
    .save_word_bank      (save_word_bank),
    .save_word_index     (save_word_index),
    .part_valid          (part_valid_next),
    .part_max            (part_max_next),
    .part_tag            (part_tag_next),
    .part_source         (part_source),
    .part_row            (part_row),
    .cmd_done            (cmd_done_next)
  );

  // write the sample file from the broadcast

  logic [7:0]  write_group;
  logic [63:0] word_data;
  logic [63:0] avg_rdata_q;

  always_comb begin
    write_group = '0;
    if (bcast_valid_q && bcast_kind_q == BCAST_WRITE) begin
      write_group[{bcast_bank_q, bcast_beat_q}] = 1'b1;
    end
  end

  // a broadcast into the bank that SAVE reads waits until its last word is read
  assert property (@(posedge clk) disable iff (rst)
                   !(save_word_enable && |write_group[4 * save_word_bank +: 4]))
    else $error("broadcast into the bank of a SAVE before the SAVE has read it");

  ice_sample_rf #(
    .READ_PORTS (2 * MACS)
  ) u_sample_rf (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_group (write_group),
    .write_data  (bcast_data_q),
    .read_enable (sample_read_enable),
    .read_index  (sample_read_index),
    .read_data   (sample_read_data),
    .word_enable (save_word_enable),
    .word_bank   (save_word_bank),
    .word_index  (save_word_index),
    .word_data   (word_data)
  );

  // multiply and accumulate

  logic [1:0][47:0]      acc_write_data;
  logic [MACS-1:0][47:0] acc_q;
  logic [MACS-1:0][53:0] sum_q;

  // each copy of the load select drives one part of one port
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int h = 0; h < 2; h++) begin
        if (acc_write_load[2 * p + h]) begin
          acc_write_data[p][24 * h +: 24] = 24'($signed(avg_rdata_q[32 * p + 16 * h +: 16]));
        end else begin
          acc_write_data[p][24 * h +: 24] = sum_q[p % MACS][27 * h +: 24];
        end
      end
    end
  end

  ice_acc_rf #(
    .READ_PORTS (MACS)
  ) u_acc_rf (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_select (acc_write_select),
    .write_data   (acc_write_data),
    .read_enable  (acc_read_enable),
    .read_index   (acc_read_index),
    .read_data    (acc_read_data)
  );

  for (genvar l = 0; l < MACS; l++) begin : g_lane
    ice_cmac u_cmac (
      .clk      (clk),
      .power    (mac_power),
      .conj_a   (mac_conj_a[l]),
      .conj_b   (mac_conj_b),
      .sample_a (sample_read_data[2 * l]),
      .sample_b (sample_read_data[2 * l + 1]),
      .acc_read (acc_read_data[l]),
      .add_acc  (mac_add_acc),
      .add_sum  (mac_add_sum[l]),
      .acc_q    (acc_q[l]),
      .sum_q    (sum_q[l])
    );
  end

  // keep each row's sum until its window sends it

  logic [MACS-1:0][3:0][53:0] row_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < MACS; l++) begin
      for (int r = 0; r < 4; r++) begin
        if (rst) begin
          row_q[l][r] <= '0;
        end else if (row_load[l][r]) begin
          row_q[l][r] <= sum_q[l];
        end else if (row_clear[l][r]) begin
          row_q[l][r] <= '0;
        end
      end
    end
  end

  // fold, update and track peaks

  logic        fold_avg_read;
  logic        fold_avg_write;
  logic [7:0]  fold_avg_address;
  logic [63:0] fold_avg_data;

  ice_fold #(
    .MACS (MACS)
  ) u_fold (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .header_load       (bcast_valid_q && bcast_kind_q == BCAST_HEADER),
    .header_data       (bcast_data_q[130:0]),
    .header_shift      (header_shift),
    .current_subband   (current_subband),
    .lookup_previous   (lookup_previous),
    .lookup_row        (lookup_row),
    .lookup_column     (lookup_column),
    .fold_read         (fold_read),
    .fold_read_address (fold_read_address),
    .fold_take         (fold_take),
    .fold_second       (fold_second),
    .fold_from_acc     (fold_from_acc),
    .fold_alone        (fold_alone),
    .fold_subband      (fold_subband),
    .fold_parity       (fold_parity),
    .fold_first        (fold_first),
    .fold_last         (fold_last),
    .fold_address      (fold_address),
    .acc_q             (acc_q),
    .sum_q             (sum_q),
    .fold_busy         (fold_busy),
    .update_start      (update_start),
    .update_subband    (cmd_subband_q),
    .update_exp_old    (cmd_exp_old_q),
    .update_exp_new    (cmd_exp_new_q),
    .update_k          (cmd_k_q),
    .update_first      (cmd_flags_q[0]),
    .update_done       (update_done),
    .peak_subband      (peak_subband),
    .peak_clear        (peak_clear),
    .peak_value        (peak_value),
    .slot_ce           (slot_ce),
    .slot_we           (slot_we),
    .slot_addr         (slot_addr),
    .slot_wdata        (slot_wdata),
    .slot_rdata        (slot_rdata),
    .avg_read          (fold_avg_read),
    .avg_write         (fold_avg_write),
    .avg_address       (fold_avg_address),
    .avg_data          (fold_avg_data),
    .avg_rdata_q       (avg_rdata_q)
  );

  // drive the averaged bank pins

  logic avg_read_pending_q;
  logic avg_rdata_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      avg_ce <= 1'b0;
      avg_we <= 1'b0;
      avg_read_pending_q <= 1'b0;
    end else begin
      avg_ce <= fold_avg_read || fold_avg_write || load_read || save_write;
      avg_we <= fold_avg_write || save_write;
      avg_read_pending_q <= avg_ce && !avg_we;
    end
  end

  always_ff @(posedge clk) begin
    avg_addr <= fold_avg_read || fold_avg_write ? fold_avg_address : mover_address;
    avg_wdata <= fold_avg_write ? fold_avg_data : word_data;
  end

  // one averaged bank access a cycle
  assert property (@(posedge clk) disable iff (rst)
                   32'(fold_avg_read) + 32'(fold_avg_write) + 32'(load_read) + 32'(save_write) <= 1)
    else $error("averaged bank asked for two accesses in one cycle");

  ice_clock_gate u_avg_rdata_gate (
    .clk         (clk),
    .enable      (avg_read_pending_q),
    .test_enable (scan_en),
    .gated_clk   (avg_rdata_clk)
  );

  always_ff @(posedge avg_rdata_clk) begin
    avg_rdata_q <= avg_rdata;
  end

  // add up the partial trace of LOAD; the last word goes straight to the pins

  logic [31:0] trace_q;
  logic [31:0] trace_next;

  always_comb begin
    logic [31:0] even_part;
    logic [31:0] odd_part;
    even_part = load_trace_add_even ? 32'($signed(avg_rdata_q[15:0])) : '0;
    odd_part = load_trace_add_odd ? 32'($signed(avg_rdata_q[47:32])) : '0;
    trace_next = trace_q + even_part + odd_part;
  end

  always_ff @(posedge clk) begin
    if (load_trace_clear) begin
      trace_q <= '0;
    end else if (load_matrix) begin
      trace_q <= trace_next;
    end
  end

  // send partial values and done

  logic [63:0] row_value;

  always_comb begin
    logic [53:0] chosen;
    chosen = '0;
    case (part_source)
      3'd1: chosen = sum_q[0];
      3'd3: chosen = sum_q[MACS - 1];
      default: begin
        for (int r = 0; r < 4; r++) begin
          if (part_row[r]) begin
            chosen = chosen | row_q[part_source == 3'd2 ? MACS - 1 : 0][r];
          end
        end
      end
    endcase
    row_value = {32'($signed(chosen[53:27])), 32'($signed(chosen[26:0]))};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      part_valid <= part_valid_next;
      cmd_done <= cmd_done_next;
    end
  end

  always_ff @(posedge clk) begin
    part_max <= part_max_next;
    part_tag <= part_tag_next;
    case (part_source)
      3'd4: part_data <= avg_rdata_q;
      3'd5: part_data <= {32'd0, trace_next};
      3'd6: part_data <= {18'd0, peak_value};
      default: part_data <= row_value;
    endcase
  end

endmodule
