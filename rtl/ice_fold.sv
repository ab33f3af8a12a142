// Fold, averaging update and peaks

module ice_fold #(
  parameter int MACS = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // PRB headers
  input  logic                   header_load,
  input  logic [130:0]           header_data,
  input  logic                   header_shift,
  output logic [2:0]             current_subband,

  // exponent lookup of the lanes' entries
  input  logic                   lookup_previous,
  input  logic [MACS-1:0][4:0]   lookup_row,
  input  logic [MACS-1:0][4:0]   lookup_column,

  // fold words from the lanes
  input  logic                   fold_read,
  input  logic [7:0]             fold_address,
  input  logic                   fold_word,
  // the accumulator reads feed the fold at MACS = 2, the held entry at MACS = 1
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   fold_from_acc,
  input  logic                   fold_hold,
  input  logic [MACS-1:0][47:0]  acc_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   fold_write_alone,
  input  logic [2:0]             fold_subband,
  input  logic                   fold_first,
  input  logic                   fold_last,
  input  logic [MACS-1:0][53:0]  sum_q,
  output logic                   fold_busy,

  // averaging update
  input  logic                   update_start,
  input  logic [2:0]             update_subband,
  input  logic [4:0]             update_exp_old,
  input  logic [4:0]             update_exp_new,
  input  logic [3:0]             update_k,
  input  logic                   update_first,
  output logic                   update_done,

  // peaks
  input  logic                   peak_read,
  input  logic [2:0]             peak_subband,
  input  logic                   peak_clear,
  output logic [31:0]            peak_value,

  // slot bank
  output logic                   slot_ce,
  output logic                   slot_we,
  output logic [7:0]             slot_addr,
  output logic [127:0]           slot_wdata,
  input  logic [127:0]           slot_rdata,

  // averaged bank requests, registered at the tile's pins
  output logic                   avg_read,
  output logic                   avg_write,
  output logic [7:0]             avg_address,
  output logic [63:0]            avg_data,
  input  logic [63:0]            avg_rdata_q
);

  // hold the next, current and previous PRB headers

  logic         next_clk;
  logic         shift_clk;
  logic [130:0] next_header;
  logic [130:0] current_header;
  logic [127:0] previous_header;

  ice_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  ice_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (header_shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge next_clk) begin
    next_header <= header_data;
  end

  always_ff @(posedge shift_clk) begin
    current_header <= next_header;
    previous_header <= current_header[127:0];
  end

  assign current_subband = current_header[130:128];

  // look up e_i + e_j of the lanes' entries and carry it beside the MAC pipeline

  logic [127:0]                exponents;
  logic [4:0][MACS-1:0][4:0]   exponent_sum;

  assign exponents = lookup_previous ? previous_header : current_header[127:0];

  always_ff @(posedge clk) begin
    for (int l = 0; l < MACS; l++) begin
      exponent_sum[0][l] <= 5'(exponents[4 * lookup_row[l] +: 4]) +
                            5'(exponents[4 * lookup_column[l] +: 4]);
    end
    for (int n = 1; n < 5; n++) begin
      exponent_sum[n] <= exponent_sum[n - 1];
    end
  end

  // gather the two entries of one slot word

  logic [1:0][47:0] word_value;
  logic [1:0][4:0]  word_shift;

  if (MACS == 2) begin : g_two_lanes
    always_comb begin
      for (int l = 0; l < 2; l++) begin
        if (fold_from_acc) begin
          word_value[l] = acc_q[l];
          word_shift[l] = exponent_sum[3][l];
        end else begin
          word_value[l] = {sum_q[l][50:27], sum_q[l][23:0]};
          word_shift[l] = exponent_sum[4][l];
        end
      end
    end
  end else begin : g_one_lane
    logic [47:0] hold_value;
    logic [4:0]  hold_shift;

    // keep the even entry until the odd one arrives
    always_ff @(posedge clk) begin
      if (fold_hold) begin
        hold_value <= {sum_q[0][50:27], sum_q[0][23:0]};
        hold_shift <= exponent_sum[4][0];
      end
    end

    assign word_value[0] = hold_value;
    assign word_shift[0] = hold_shift;
    assign word_value[1] = {sum_q[0][50:27], sum_q[0][23:0]};
    assign word_shift[1] = exponent_sum[4][0];
  end

  // align: shift by e_i + e_j, round half to even at 2^15, saturate

  logic [3:0][38:0] scaled_q;
  logic [3:0]       round_up_q;
  logic [3:0][31:0] aligned_q;

  logic        valid1_q;
  logic        alone1_q;
  logic [2:0]  subband1_q;
  logic        first1_q;
  logic        last1_q;
  logic [7:0]  address1_q;
  logic        valid2_q;
  logic        alone2_q;
  logic [2:0]  subband2_q;
  logic        first2_q;
  logic        last2_q;
  logic [7:0]  address2_q;

  // take the rounding bits from the value itself, beside the shifter
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [23:0] value;
      logic [38:0] shifted;
      logic [4:0]  right;
      logic [23:0] below;
      value = word_value[p / 2][24 * (p % 2) +: 24];
      shifted = 39'((54'($signed(value)) << word_shift[p / 2]) >> 15);
      right = 5'd15 - word_shift[p / 2];
      below = (24'(1) << right) - 24'(1);
      scaled_q[p] <= shifted;
      if (word_shift[p / 2] < 5'd15) begin
        round_up_q[p] <= |(value & (below ^ (below >> 1))) &&
                         (|(value & (below >> 1)) || |(value & (24'(1) << right)));
      end else begin
        round_up_q[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [38:0] rounded;
      rounded = scaled_q[p] + 39'(round_up_q[p]);
      if (!rounded[38] && rounded[37:31] != '0) begin
        aligned_q[p] <= 32'h7fff_ffff;
      end else if (rounded[38] && rounded[37:31] != '1) begin
        aligned_q[p] <= 32'h8000_0000;
      end else begin
        aligned_q[p] <= rounded[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
    end else begin
      valid1_q <= fold_word;
      valid2_q <= valid1_q;
    end
  end

  always_ff @(posedge clk) begin
    alone1_q <= fold_write_alone;
    subband1_q <= fold_subband;
    first1_q <= fold_first;
    last1_q <= fold_last;
    address1_q <= slot_addr;
    alone2_q <= alone1_q;
    subband2_q <= subband1_q;
    first2_q <= first1_q;
    last2_q <= last1_q;
    address2_q <= address1_q;
  end

  // add into the slot word, or write alone

  logic [127:0] slot_rdata_q;
  logic [127:0] folded;
  logic         read_pending_q;
  logic         rdata_clk;

  ice_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    slot_rdata_q <= slot_rdata;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [32:0] total;
      total = 33'($signed(aligned_q[p])) + 33'($signed(slot_rdata_q[32 * p +: 32]));
      if (alone2_q) begin
        folded[32 * p +: 32] = aligned_q[p];
      end else if (total[32] != total[31]) begin
        folded[32 * p +: 32] = total[32] ? 32'h8000_0000 : 32'h7fff_ffff;
      end else begin
        folded[32 * p +: 32] = total[31:0];
      end
    end
  end

  // run the averaging update

  logic        update_active_q;
  logic        update_phase_q;
  logic [4:0]  update_word_q;
  logic [4:0]  update_written_q;
  logic [7:0]  update_base_q;
  logic [2:0]  update_subband_q;
  logic [4:0]  exp_old_q;
  logic [4:0]  exp_new_q;
  logic        first_q;
  logic [5:0]  round_shift_q;
  logic [3:0]  k_q;
  logic        update_read;
  logic [7:0]  update_address;

  // read one word every other cycle
  assign update_read = update_active_q && !update_phase_q;
  assign update_address = update_base_q + 8'(update_word_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_active_q <= 1'b0;
      update_phase_q <= 1'b0;
      update_word_q <= '0;
    end else if (update_start) begin
      update_active_q <= 1'b1;
      update_phase_q <= 1'b0;
      update_word_q <= '0;
    end else if (update_active_q) begin
      update_phase_q <= !update_phase_q;
      if (update_phase_q) begin
        update_word_q <= update_word_q + 5'd1;
        if (update_word_q == 5'd21) begin
          update_active_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_start) begin
      update_subband_q <= update_subband;
      update_base_q <= 8'(update_subband) * 8'd22;
      exp_old_q <= update_exp_old;
      exp_new_q <= update_exp_new;
      first_q <= update_first;
      round_shift_q <= update_first ? 6'(update_exp_new) : 6'(update_exp_new) + 6'(update_k);
      k_q <= update_first ? 4'd0 : update_k;
    end
  end

  // A word arrives three cycles after its read request. Its even entry is
  // taken then and its odd entry in the next cycle.
  logic [3:0] read_q;
  logic [3:0] read_last_q;
  logic [6:0] stage_valid_q;
  logic [6:0] stage_odd_q;
  logic [6:0] stage_last_q;
  logic       entry_valid;
  logic       entry_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      stage_valid_q <= '0;
    end else begin
      read_q <= {read_q[2:0], update_read};
      stage_valid_q <= {stage_valid_q[5:0], entry_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_last_q <= {read_last_q[2:0], update_word_q == 5'd21};
    stage_odd_q <= {stage_odd_q[5:0], entry_odd};
    stage_last_q <= {stage_last_q[5:0], read_last_q[3]};
  end

  assign entry_valid = read_q[2] || read_q[3];
  assign entry_odd = read_q[3];

  logic [1:0][33:0] scaled_r_q;
  logic [1:0][31:0] slot_sum_q;
  logic [1:0][30:0] weighted_r_q;
  logic [1:0][48:0] weighted_q;
  logic [1:0][34:0] difference_q;
  logic [1:0][49:0] total_q;
  logic [1:0][15:0] quotient_q;
  logic [1:0]       negative_q;
  logic [1:0]       overflow_q;
  logic [1:0]       update_round_q;
  logic [1:0][15:0] average_q;
  logic [31:0]      even_average_q;

  // stage 1: R << E and R << k beside S
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [15:0] r;
      r = avg_rdata_q[32 * entry_odd + 16 * p +: 16];
      if (first_q) begin
        r = '0;
      end
      weighted_r_q[p] <= 31'($signed(r)) << k_q;
      scaled_r_q[p] <= 34'($signed(r)) << exp_old_q;
      slot_sum_q[p] <= slot_rdata_q[64 * entry_odd + 32 * p +: 32];
    end
  end

  // stage 2: (R << k) << E beside S - (R << E)
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      weighted_q[p] <= 49'($signed(weighted_r_q[p])) << exp_old_q;
      difference_q[p] <= 35'($signed(slot_sum_q[p])) - 35'($signed(scaled_r_q[p]));
    end
  end

  // stage 3: S + (2^k - 1) (R << E)
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      total_q[p] <= 50'($signed(difference_q[p])) + 50'($signed(weighted_q[p]));
    end
  end

  // stage 4: shift right by k + E', with the rounding and range bits
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [15:0] quotient;
      logic [49:0] below;
      logic [49:0] above;
      logic [49:0] magnitude;
      logic        round_bit;
      logic        sticky;
      quotient = 16'($signed(total_q[p]) >>> round_shift_q);
      below = (50'(1) << round_shift_q) - 50'(1);
      above = ~((50'(1) << (round_shift_q + 6'd15)) - 50'(1));
      magnitude = total_q[p] ^ {50{total_q[p][49]}};
      round_bit = |(total_q[p] & (below ^ (below >> 1)));
      sticky = |(total_q[p] & (below >> 1));
      quotient_q[p] <= quotient;
      negative_q[p] <= total_q[p][49];
      overflow_q[p] <= |(magnitude & above);
      update_round_q[p] <= round_bit & (sticky | quotient[0]);
    end
  end

  // stage 5: round and saturate to 16 bits
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [16:0] rounded;
      rounded = 17'($signed(quotient_q[p])) + 17'(update_round_q[p]);
      if (overflow_q[p]) begin
        average_q[p] <= negative_q[p] ? 16'h8000 : 16'h7fff;
      end else if (rounded[16] != rounded[15]) begin
        average_q[p] <= 16'h7fff;
      end else begin
        average_q[p] <= rounded[15:0];
      end
    end
  end

  // write the word once both entries are done
  always_ff @(posedge clk) begin
    if (stage_valid_q[4] && !stage_odd_q[4]) begin
      even_average_q <= average_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_written_q <= '0;
    end else if (update_start) begin
      update_written_q <= '0;
    end else if (avg_write) begin
      update_written_q <= update_written_q + 5'd1;
    end
  end

  // record the R peak, the largest |R'| of the update
  logic [15:0]      entry_peak_q;
  logic [15:0]      update_peak_q;
  logic [7:0][15:0] r_peak_q;
  logic [7:0][4:0]  r_exp_q;
  logic             peak_first_q;

  always_ff @(posedge clk) begin
    logic [15:0] magnitude0;
    logic [15:0] magnitude1;
    magnitude0 = average_q[0][15] ? 16'(-average_q[0]) : average_q[0];
    magnitude1 = average_q[1][15] ? 16'(-average_q[1]) : average_q[1];
    entry_peak_q <= magnitude0 > magnitude1 ? magnitude0 : magnitude1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_first_q <= 1'b0;
    end else if (update_start) begin
      peak_first_q <= 1'b1;
    end else if (stage_valid_q[5]) begin
      peak_first_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q[5]) begin
      if (peak_first_q || entry_peak_q > update_peak_q) begin
        update_peak_q <= entry_peak_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_peak_q <= '0;
      r_exp_q <= '0;
    end else if (update_done) begin
      r_peak_q[update_subband_q] <= update_peak_q;
      r_exp_q[update_subband_q] <= exp_new_q;
    end
  end

  assign update_done = stage_valid_q[6] && stage_odd_q[6] && stage_last_q[6];

  // drive the slot bank pins

  // a copy of the written word keeps the peak logic off the pins
  logic [127:0] written_q;
  logic valid3_q;
  logic first3_q;
  logic last3_q;
  logic [2:0] subband3_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_ce <= 1'b0;
      slot_we <= 1'b0;
      read_pending_q <= 1'b0;
      valid3_q <= 1'b0;
    end else begin
      slot_ce <= fold_read || valid2_q || update_read;
      slot_we <= valid2_q;
      read_pending_q <= slot_ce && !slot_we;
      valid3_q <= valid2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2_q) begin
      slot_addr <= address2_q;
    end else if (update_read) begin
      slot_addr <= update_address;
    end else begin
      slot_addr <= fold_address;
    end
    slot_wdata <= folded;
    written_q <= folded;
    first3_q <= first2_q;
    last3_q <= last2_q;
    subband3_q <= subband2_q;
  end

  // one slot bank access a cycle
  assert property (@(posedge clk) disable iff (rst)
                   32'(fold_read) + 32'(valid2_q) + 32'(update_read) <= 1)
    else $error("slot bank asked for two accesses in one cycle");

  // exponents come from 32-bit peaks
  assert property (@(posedge clk) disable iff (rst)
                   !update_start || (update_exp_old <= 5'd17 && update_exp_new <= 5'd17))
    else $error("UPDATE exponent above 17");

  // Keep slot peaks as {|x| - sign, sign}, which orders like |x| and needs no
  // negation. The increment is left to PEAKS.

  logic [1:0][32:0] pair_peak_q;
  logic [32:0]      word_peak_q;
  logic [32:0]      stream_peak_q;
  logic [7:0][32:0] slot_peak_q;
  logic [32:0]      merge_peak_q;
  logic             valid4_q;
  logic             valid5_q;
  logic             merge_q;
  logic             first4_q;
  logic             first5_q;
  logic             last4_q;
  logic             last5_q;
  logic [2:0]       subband4_q;
  logic [2:0]       subband5_q;
  logic [2:0]       subband6_q;

  function automatic logic [32:0] peak_key(logic [31:0] value);
    return {value ^ {32{value[31]}}, value[31]};
  endfunction

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2; n++) begin
      logic [32:0] key0;
      logic [32:0] key1;
      key0 = peak_key(written_q[64 * n +: 32]);
      key1 = peak_key(written_q[64 * n + 32 +: 32]);
      pair_peak_q[n] <= key0 > key1 ? key0 : key1;
    end
    word_peak_q <= pair_peak_q[0] > pair_peak_q[1] ? pair_peak_q[0] : pair_peak_q[1];
    if (valid5_q) begin
      if (first5_q || word_peak_q > stream_peak_q) begin
        stream_peak_q <= word_peak_q;
      end
    end
    merge_peak_q <= slot_peak_q[subband5_q];
    first4_q <= first3_q;
    first5_q <= first4_q;
    last4_q <= last3_q;
    last5_q <= last4_q;
    subband4_q <= subband3_q;
    subband5_q <= subband4_q;
    subband6_q <= subband5_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4_q <= 1'b0;
      valid5_q <= 1'b0;
      merge_q <= 1'b0;
    end else begin
      valid4_q <= valid3_q;
      valid5_q <= valid4_q;
      merge_q <= valid5_q && last5_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || peak_clear) begin
      slot_peak_q <= '0;
    end else if (merge_q && stream_peak_q > merge_peak_q) begin
      slot_peak_q[subband6_q] <= stream_peak_q;
    end
  end

  assign fold_busy = valid1_q || valid2_q || valid3_q || valid4_q || valid5_q || merge_q;

  // read max(slot peak, R peak) of a subband for PEAKS
  logic [32:0] read_key_q;
  logic [15:0] read_r_peak_q;
  logic [4:0]  read_r_exp_q;
  logic [31:0] read_slot_q;
  logic [31:0] read_r_q;

  always_ff @(posedge clk) begin
    if (peak_read) begin
      read_key_q <= slot_peak_q[peak_subband];
      read_r_peak_q <= r_peak_q[peak_subband];
      read_r_exp_q <= r_exp_q[peak_subband];
    end
    read_slot_q <= read_key_q[32:1] + 32'(read_key_q[0]);
    read_r_q <= 32'(read_r_peak_q) << read_r_exp_q;
  end

  assign peak_value = read_slot_q > read_r_q ? read_slot_q : read_r_q;

  // request the averaged bank

  assign avg_read = update_read;
  assign avg_write = stage_valid_q[4] && stage_odd_q[4];
  assign avg_address = update_read ? update_address : update_base_q + 8'(update_written_q);
  assign avg_data = {average_q, even_average_q};

endmodule
