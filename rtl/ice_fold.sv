// Fold, averaging update and peaks

module ice_fold
  import ice_pkg::*;
#(
  // the default is the package constant of the same name
  /* verilator lint_off VARHIDDEN */
  parameter int MACS = ice_pkg::MACS
  /* verilator lint_on VARHIDDEN */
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
  // the previous header is kept at MACS = 2 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   lookup_previous,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [MACS-1:0][4:0]   lookup_row,
  input  logic [MACS-1:0][4:0]   lookup_column,

  // fold words from the lanes
  input  logic                   fold_read,
  input  logic [7:0]             fold_read_address,
  input  logic                   fold_take,
  // the accumulator reads and word parities matter at MACS = 2, the entry order at MACS = 1
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   fold_second,
  input  logic                   fold_from_acc,
  input  logic                   fold_parity,
  input  logic [MACS-1:0][47:0]  acc_q,
  input  logic [MACS-1:0][53:0]  sum_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   fold_alone,
  input  logic [2:0]             fold_subband,
  input  logic                   fold_first,
  input  logic                   fold_last,
  input  logic [7:0]             fold_address,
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
  input  logic [2:0]             peak_subband,
  input  logic                   peak_clear,
  output logic [45:0]            peak_value,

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

  localparam int PARITIES = MACS == 2 ? 2 : 1;

  typedef struct packed {
    logic       second;
    logic       alone;
    logic       first;
    logic       last;
    logic [2:0] subband;
    logic [3:0] align;
    logic [7:0] address;
  } entry_t;

  // The alignment that a header asks for, 2 e_max + 1 up to ALIGN_LIMIT. An
  // exponent of 7 or more asks for the limit, so only the three low bits of the
  // others are compared, from the top bit down.
  function automatic logic [3:0] header_limit(logic [127:0] exponents);
    logic       high;
    logic [2:0] largest;
    high = 1'b0;
    largest = '0;
    for (int r = 0; r < RECEIVERS; r++) begin
      high = high | exponents[4 * r + 3] | &exponents[4 * r +: 3];
      largest[2] = largest[2] | exponents[4 * r + 2];
    end
    for (int r = 0; r < RECEIVERS; r++) begin
      largest[1] = largest[1] | (exponents[4 * r + 1] && exponents[4 * r + 2] == largest[2]);
    end
    for (int r = 0; r < RECEIVERS; r++) begin
      largest[0] = largest[0] | (exponents[4 * r] && exponents[4 * r + 1 +: 2] == largest[2:1]);
    end
    return high ? 4'(ALIGN_LIMIT) : {largest, 1'b1};
  endfunction

  // hold the next, current and previous PRB headers, each with its alignment

  logic         next_clk;
  logic         shift_clk;
  logic [130:0] next_header;
  logic [3:0]   next_limit;
  logic [130:0] current_header;
  logic [3:0]   current_align;
  logic [3:0]   next_align;
  logic [7:0]   run_valid_q;
  logic [7:0][3:0] run_align_q;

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
    next_limit <= header_limit(header_data[127:0]);
  end

  // the alignment of a PRB never falls below that of the subband's PRB before it in the slot
  always_comb begin
    logic [2:0] subband;
    subband = next_header[130:128];
    next_align = next_limit;
    if (run_valid_q[subband] && run_align_q[subband] > next_limit) begin
      next_align = run_align_q[subband];
    end
  end

  always_ff @(posedge shift_clk) begin
    current_header <= next_header;
    current_align <= next_align;
  end

  always_ff @(posedge clk) begin
    if (rst || peak_clear) begin
      run_valid_q <= '0;
    end else if (header_shift) begin
      run_valid_q[next_header[130:128]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_shift) begin
      run_align_q[next_header[130:128]] <= next_align;
    end
  end

  assign current_subband = current_header[130:128];

  // look up e_i + e_j of the lanes' entries and turn it into the aligner's shift

  logic [127:0]              exponents;
  logic [3:0]                lookup_align;
  logic [4:0][MACS-1:0][4:0] shift_q;
  logic [4:0][3:0]           align_q;

  if (MACS == 2) begin : g_previous
    logic [127:0] previous_header;
    logic [3:0]   previous_align;

    always_ff @(posedge shift_clk) begin
      previous_header <= current_header[127:0];
      previous_align <= current_align;
    end

    assign exponents = lookup_previous ? previous_header : current_header[127:0];
    assign lookup_align = lookup_previous ? previous_align : current_align;
  end else begin : g_current
    assign exponents = current_header[127:0];
    assign lookup_align = current_align;
  end

  // the shift e_i + e_j + 15 - F stays within 0 to 30, because F exceeds
  // e_i + e_j whenever it is below 15
  always_ff @(posedge clk) begin
    for (int l = 0; l < MACS; l++) begin
      shift_q[0][l] <= 5'(6'(exponents[4 * lookup_row[l] +: 4]) +
                          6'(exponents[4 * lookup_column[l] +: 4]) + 6'd15 - 6'(lookup_align));
    end
    align_q[0] <= lookup_align;
    for (int n = 1; n < 5; n++) begin
      shift_q[n] <= shift_q[n - 1];
      align_q[n] <= align_q[n - 1];
    end
  end

  // take one entry a cycle, the two of a word in turn

  logic        entry_valid;
  logic [47:0] entry_value;
  logic [4:0]  entry_shift;
  entry_t      entry;
  entry_t      take;

  always_comb begin
    take.second = 1'b0;
    take.alone = fold_alone;
    take.first = fold_first;
    take.last = fold_last;
    take.subband = fold_subband;
    take.align = MACS == 2 && fold_from_acc ? align_q[3] : align_q[4];
    take.address = fold_address;
  end

  if (MACS == 2) begin : g_two_lanes
    logic        hold_valid_q;
    logic [47:0] hold_value_q;
    logic [4:0]  hold_shift_q;
    entry_t      hold_q;

    // keep lane 1's entry for the cycle after lane 0's
    always_ff @(posedge clk) begin
      if (rst) begin
        hold_valid_q <= 1'b0;
      end else begin
        hold_valid_q <= fold_take;
      end
    end

    always_ff @(posedge clk) begin
      if (fold_take) begin
        if (fold_from_acc) begin
          hold_value_q <= acc_q[1];
          hold_shift_q <= shift_q[3][1];
        end else begin
          hold_value_q <= {sum_q[1][50:27], sum_q[1][23:0]};
          hold_shift_q <= shift_q[4][1];
        end
        hold_q <= take;
        hold_q.second <= 1'b1;
      end
    end

    always_comb begin
      entry_valid = fold_take || hold_valid_q;
      if (hold_valid_q) begin
        entry_value = hold_value_q;
        entry_shift = hold_shift_q;
        entry = hold_q;
      end else begin
        entry_value = fold_from_acc ? acc_q[0] : {sum_q[0][50:27], sum_q[0][23:0]};
        entry_shift = fold_from_acc ? shift_q[3][0] : shift_q[4][0];
        entry = take;
      end
    end
  end else begin : g_one_lane
    always_comb begin
      entry_valid = fold_take;
      entry_value = {sum_q[0][50:27], sum_q[0][23:0]};
      entry_shift = shift_q[4][0];
      entry = take;
      entry.second = fold_second;
    end
  end

  // Bring the old words of a subband to the stream's alignment. Its first entry
  // sets the rise for the stream and records the alignment of the parity.

  logic [7:0][PARITIES-1:0][3:0] written_align_q;
  logic [3:0]                    rise_q;
  logic [3:0]                    entry_rise;
  int                            parity;
  logic                          stream_start;

  assign parity = PARITIES == 2 ? int'(fold_parity) : 0;
  assign stream_start = entry_valid && !entry.second && entry.first;
  assign entry_rise = stream_start ? entry.align - written_align_q[entry.subband][parity] : rise_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_align_q <= '0;
    end else if (stream_start) begin
      written_align_q[entry.subband][parity] <= entry.align;
    end
  end

  always_ff @(posedge clk) begin
    rise_q <= entry_rise;
  end

  // stage A0: shift by e_i + e_j + 15 - F, taking the rounding bits from the value

  logic             valid1_q;
  entry_t           entry1_q;
  logic [1:0][1:0][3:0] rise1_q;
  logic [1:0][38:0] scaled_q;
  logic [1:0]       round_up_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [23:0] value;
      logic [4:0]  right;
      logic [23:0] below;
      value = entry_value[24 * p +: 24];
      scaled_q[p] <= 39'((54'($signed(value)) << entry_shift) >> 15);
      right = 5'd15 - entry_shift;
      below = (24'(1) << right) - 24'(1);
      if (entry_shift < 5'd15) begin
        round_up_q[p] <= |(value & (below ^ (below >> 1))) &&
                         (|(value & (below >> 1)) || |(value & (24'(1) << right)));
      end else begin
        round_up_q[p] <= 1'b0;
      end
    end
    entry1_q <= entry;
    rise1_q <= {4{entry_rise}};
  end

  // stage A1: round and saturate the aligned value, rescale the old one

  logic             valid2_q;
  entry_t           entry2_q;
  logic [1:0][31:0] aligned_q;
  logic [1:0][31:0] old_q;
  logic [1:0]       old_round_q;
  logic [127:0]     slot_rdata_q;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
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

  // The rise is registered four times, for the shifter and the rounding bits of
  // each part, because one copy would load over eighty inputs.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [31:0] old;
      logic [31:0] below;
      old = slot_rdata_q[64 * entry1_q.second + 32 * p +: 32];
      below = (32'(1) << rise1_q[p][1]) - 32'(1);
      old_q[p] <= 32'($signed(old) >>> rise1_q[p][0]);
      old_round_q[p] <= |(old & (below ^ (below >> 1))) &&
                        (|(old & (below >> 1)) || |(old & (32'(1) << rise1_q[p][1])));
    end
    entry2_q <= entry1_q;
  end

  // stage A2: add into the slot word or write alone, and write once both entries are done

  logic [63:0] result;
  logic        valid3_q;
  logic        start3_q;
  logic        end3_q;
  logic [2:0]  subband3_q;
  logic [3:0]  align3_q;
  logic [63:0] result_q;
  logic [1:0]  sign_q;
  logic        write_request;
  logic        read_pending_q;
  logic        rdata_clk;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [32:0] total;
      total = 33'($signed(aligned_q[p])) + 33'($signed(old_q[p])) + 33'(old_round_q[p]);
      if (entry2_q.alone) begin
        result[32 * p +: 32] = aligned_q[p];
      end else if (total[32] != total[31]) begin
        result[32 * p +: 32] = total[32] ? 32'h8000_0000 : 32'h7fff_ffff;
      end else begin
        result[32 * p +: 32] = total[31:0];
      end
    end
  end

  assign write_request = valid2_q && entry2_q.second;

  always_ff @(posedge clk) begin
    result_q <= result;
    sign_q <= {result[63], result[31]};
    start3_q <= entry2_q.first && !entry2_q.second;
    end3_q <= entry2_q.last && entry2_q.second;
    subband3_q <= entry2_q.subband;
    align3_q <= entry2_q.align;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
    end else begin
      valid1_q <= entry_valid;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
    end
  end

  ice_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_pending_q),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    slot_rdata_q <= slot_rdata;
  end

  // run the averaging update

  logic        update_active_q;
  logic        update_phase_q;
  logic [4:0]  update_word_q;
  logic [4:0]  update_written_q;
  logic [7:0]  update_base_q;
  logic [2:0]  update_subband_q;
  logic [4:0]  exp_new_q;

  // one copy of each shift and flag for each part, since each drives a wide shifter
  logic [1:0][4:0] exp_old_q;
  logic [1:0]      first_q;
  logic [1:0][5:0] round_shift_q;
  logic [1:0][5:0] round_limit_q;
  logic [1:0][3:0] k_q;
  logic [1:0][3:0] scale_q;
  logic        update_read;
  logic [7:0]  update_address;

  // read one word every other cycle, the first in the command cycle
  assign update_read = update_start || (update_active_q && !update_phase_q);
  assign update_address = update_start ? 8'(update_subband) * 8'd22 : update_base_q + 8'(update_word_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_active_q <= 1'b0;
      update_phase_q <= 1'b0;
      update_word_q <= '0;
    end else if (update_start) begin
      update_active_q <= 1'b1;
      update_phase_q <= 1'b1;
      update_word_q <= 5'd1;
    end else if (update_active_q) begin
      update_phase_q <= !update_phase_q;
      if (!update_phase_q) begin
        update_word_q <= update_word_q + 5'd1;
        if (update_word_q == 5'd21) begin
          update_active_q <= 1'b0;
        end
      end
    end
  end

  // S stands on the subband's final alignment F_s, the one its even words were last written at
  always_ff @(posedge clk) begin
    if (update_start) begin
      update_subband_q <= update_subband;
      update_base_q <= 8'(update_subband) * 8'd22;
      exp_new_q <= update_exp_new;
      for (int p = 0; p < 2; p++) begin
        exp_old_q[p] <= update_exp_old;
        first_q[p] <= update_first;
        round_shift_q[p] <= update_first ? 6'(update_exp_new) : 6'(update_exp_new) + 6'(update_k);
        round_limit_q[p] <= (update_first ? 6'(update_exp_new) : 6'(update_exp_new) + 6'(update_k)) +
                            6'd15;
        k_q[p] <= update_k;
        scale_q[p] <= written_align_q[update_subband][0] - 4'd1;
      end
    end
  end

  // A word arrives three cycles after its read request. Its even entry is
  // taken then and its odd entry in the next cycle. Five stages bring both
  // entries back, so that every write falls between two reads.
  logic [3:0] read_q;
  logic [3:0] read_last_q;
  logic [5:1] update_valid_q;
  logic [5:1] update_odd_q;
  logic [5:1] update_last_q;
  logic       update_entry;
  logic       update_entry_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= '0;
      update_valid_q <= '0;
    end else begin
      read_q <= {read_q[2:0], update_read};
      update_valid_q <= {update_valid_q[4:1], update_entry};
    end
  end

  always_ff @(posedge clk) begin
    read_last_q <= {read_last_q[2:0], update_read && !update_start && update_word_q == 5'd21};
    update_odd_q <= {update_odd_q[4:1], update_entry_odd};
    update_last_q <= {update_last_q[4:1], update_entry_odd && read_last_q[3]};
  end

  assign update_entry = read_q[2] || read_q[3];
  assign update_entry_odd = read_q[3];

  logic [1:0][45:0] scaled_s_q;
  logic [1:0][30:0] weighted_r_q;
  logic [1:0][45:0] addend_s_q;
  logic [1:0][61:0] addend_r_q;
  logic [1:0][62:0] total_q;
  logic [1:0][15:0] quotient_q;
  logic [1:0]       update_round_q;
  logic [1:0]       overflow_q;
  logic [1:0]       negative_q;
  logic [1:0][15:0] average_q;
  logic [31:0]      even_average_q;

  // stage U0: S << (F_s - 1) beside (2^k - 1) R, which is zero in a first update
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [15:0] r;
      logic [31:0] s;
      r = avg_rdata_q[32 * update_entry_odd + 16 * p +: 16];
      s = slot_rdata_q[64 * update_entry_odd + 32 * p +: 32];
      scaled_s_q[p] <= 46'($signed(s)) << scale_q[p];
      if (first_q[p]) begin
        weighted_r_q[p] <= '0;
      end else begin
        weighted_r_q[p] <= (31'($signed(r)) << k_q[p]) - 31'($signed(r));
      end
    end
  end

  // stage U1: (2^k - 1) R << E
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      addend_s_q[p] <= scaled_s_q[p];
      addend_r_q[p] <= 62'($signed(weighted_r_q[p])) << exp_old_q[p];
    end
  end

  // stage U2: add
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      total_q[p] <= 63'($signed(addend_s_q[p])) + 63'($signed(addend_r_q[p]));
    end
  end

  // stage U3: shift right by k + E', with the rounding and range bits
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [62:0] total;
      logic [62:0] below;
      logic [62:0] above;
      logic [62:0] magnitude;
      logic [15:0] quotient;
      total = total_q[p];
      quotient = 16'($signed(total) >>> round_shift_q[p]);
      below = (63'(1) << round_shift_q[p]) - 63'(1);
      above = ~((63'(1) << round_limit_q[p]) - 63'(1));
      magnitude = total ^ {63{total[62]}};
      quotient_q[p] <= quotient;
      update_round_q[p] <= |(total & (below ^ (below >> 1))) &&
                       (|(total & (below >> 1)) || quotient[0]);
      overflow_q[p] <= |(magnitude & above);
      negative_q[p] <= total[62];
    end
  end

  // stage U4: round half to even and saturate to 16 bits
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
    if (update_valid_q[5] && !update_odd_q[5]) begin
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

  assign update_done = avg_write && update_written_q == 5'd21;

  // Keep each subband's peak on the reference scale. The fold raises it to the
  // slot peak as words are written, and UPDATE replaces it with the R peak, so
  // PEAKS reads max(slot peak, R peak) directly.

  logic [7:0][45:0] peak_q;

  // record the R peak, the largest |R'| << E' of the update, as {|x| - sign, sign}
  logic [16:0] entry_key_q;
  logic [16:0] update_key_q;
  logic        key_valid_q;
  logic        key_last_q;
  logic        key_first_q;
  logic        update_peak_q;
  logic [45:0] update_peak;

  always_ff @(posedge clk) begin
    logic [16:0] key0;
    logic [16:0] key1;
    key0 = {average_q[0] ^ {16{average_q[0][15]}}, average_q[0][15]};
    key1 = {average_q[1] ^ {16{average_q[1][15]}}, average_q[1][15]};
    entry_key_q <= key0 > key1 ? key0 : key1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      key_valid_q <= 1'b0;
      key_first_q <= 1'b0;
      update_peak_q <= 1'b0;
    end else begin
      key_valid_q <= update_valid_q[5];
      if (update_start) begin
        key_first_q <= 1'b1;
      end else if (key_valid_q) begin
        key_first_q <= 1'b0;
      end
      update_peak_q <= key_valid_q && key_last_q;
    end
  end

  always_ff @(posedge clk) begin
    key_last_q <= update_valid_q[5] && update_last_q[5];
    if (key_valid_q && (key_first_q || entry_key_q > update_key_q)) begin
      update_key_q <= entry_key_q;
    end
  end

  // Only E' = 31 with a saturated R' reaches 2^46. Clamp it, since exponents
  // taken from the peaks keep the R peak below 2^46.
  always_comb begin
    logic [16:0] magnitude;
    logic [47:0] peak;
    magnitude = {1'b0, update_key_q[16:1]} + 17'(update_key_q[0]);
    peak = 48'(magnitude) << exp_new_q;
    update_peak = peak[47:46] != '0 ? '1 : peak[45:0];
  end

  // track the slot peak of each stream of words, as {|x| - sign, sign}
  logic [32:0] word_key_q;
  logic        key_start_q;
  logic        key_end_q;
  logic [2:0]  key_subband_q;
  logic [3:0]  key_align_q;
  logic        word_valid_q;
  logic [32:0] stream_key_q;
  logic        stream_end_q;
  logic [2:0]  stream_subband_q;
  logic [3:0]  stream_align_q;
  logic        merge_q;
  logic [32:0] merge_magnitude_q;
  logic [3:0]  merge_align_q;
  logic [2:0]  merge_subband_q;
  logic [45:0] merge_value;

  // the sign copies keep the key's inversion off the written word's sign bits
  function automatic logic [32:0] peak_key(logic [31:0] value, logic sign);
    return {value ^ {32{sign}}, sign};
  endfunction

  always_ff @(posedge clk) begin
    logic [32:0] key0;
    logic [32:0] key1;
    key0 = peak_key(result_q[31:0], sign_q[0]);
    key1 = peak_key(result_q[63:32], sign_q[1]);
    word_key_q <= key0 > key1 ? key0 : key1;
    key_start_q <= start3_q;
    key_end_q <= end3_q;
    key_subband_q <= subband3_q;
    key_align_q <= align3_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
      stream_end_q <= 1'b0;
      merge_q <= 1'b0;
    end else begin
      word_valid_q <= valid3_q;
      stream_end_q <= word_valid_q && key_end_q;
      merge_q <= stream_end_q;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid_q && (key_start_q || word_key_q > stream_key_q)) begin
      stream_key_q <= word_key_q;
    end
    if (word_valid_q) begin
      stream_subband_q <= key_subband_q;
      stream_align_q <= key_align_q;
    end
  end

  // bring the stream's peak to the reference scale, |v| << (F - 1)
  always_ff @(posedge clk) begin
    merge_magnitude_q <= {1'b0, stream_key_q[32:1]} + 33'(stream_key_q[0]);
    merge_align_q <= stream_align_q - 4'd1;
    merge_subband_q <= stream_subband_q;
  end

  assign merge_value = 46'(merge_magnitude_q) << merge_align_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_q <= '0;
    end else if (merge_q && merge_value > peak_value) begin
      peak_q[merge_subband_q] <= merge_value;
    end else if (update_peak_q) begin
      peak_q[update_subband_q] <= update_peak;
    end
  end

  // PEAKS and the merge share one read of the peaks, as they never meet
  assign peak_value = peak_q[merge_q ? merge_subband_q : peak_subband];

  // the last merge may still write in the cycle that DRAIN ends, before PEAKS can read
  assign fold_busy = entry_valid || valid1_q || valid2_q || valid3_q || word_valid_q || stream_end_q;

  // drive the slot bank pins

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_ce <= 1'b0;
      slot_we <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      slot_ce <= fold_read || write_request || update_read;
      slot_we <= write_request;
      read_pending_q <= slot_ce && !slot_we;
    end
  end

  always_ff @(posedge clk) begin
    if (write_request) begin
      slot_addr <= entry2_q.address;
    end else if (update_read) begin
      slot_addr <= update_address;
    end else begin
      slot_addr <= fold_read_address;
    end
    slot_wdata <= {result, result_q};
  end

  // one slot bank access a cycle
  assert property (@(posedge clk) disable iff (rst)
                   32'(fold_read) + 32'(write_request) + 32'(update_read) <= 1)
    else $error("slot bank asked for two accesses in one cycle");

  // request the averaged bank

  assign avg_read = update_read;
  assign avg_write = update_valid_q[5] && update_odd_q[5];
  assign avg_address = update_read ? update_address : update_base_q + 8'(update_written_q);
  assign avg_data = {average_q, even_average_q};

endmodule
