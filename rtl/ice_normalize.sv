// Power-iteration normalizer

module ice_normalize
  import ice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // reduced values, with the one-hot row and the magnitude of a sum
  input  logic                         red_valid,
  input  logic                         red_max,
  input  logic [4:0]                   red_tag,
  input  logic [63:0]                  red_value,
  input  logic [RECEIVERS-1:0]         red_select,
  input  logic [31:0]                  red_magnitude,

  // sequencer requests
  input  logic                         load_start,
  input  logic                         start_request,
  input  logic                         start_stored,
  input  logic                         iterate_start,
  input  logic                         iterate_last,
  input  logic                         target_bank,
  input  logic                         result_release,

  // first of four consecutive vector beats, and whether they carry a start vector
  output logic                         vector_first,
  output logic                         vector_start,

  // vector beats to the broadcast, straight from the rounding
  output logic                         beat_valid,
  output logic                         beat_bank,
  output logic [1:0]                   beat_index,
  output logic [143:0]                 beat_data,

  // results of the subband, held until released
  output logic                         result_valid,
  output logic [RECEIVERS-1:0][19:0]   eigenvector,
  output logic [7:0]                   sh10,
  output logic                         fallback,
  output logic [47:0]                  numerator,
  output logic [23:0]                  denominator,
  output logic [31:0]                  trace
);

  typedef enum logic [1:0] {
    TURN,
    WIDE,
    START
  } job_t;

  localparam int VECTOR_BITS = RECEIVERS * 18;

  // cycles from the LOAD request to its values at the reduction output
  localparam int LOAD_PATH = 5;
  localparam int WORD_COUNT = LOAD_FIRST_WORD + LOAD_PATH;
  localparam int TRACE_COUNT = LOAD_DONE + LOAD_PATH;
  localparam int VECTOR_TRACE_COUNT = LOAD_VECTOR_DONE + LOAD_PATH;

  // dither generator, sixteen draws a beat
  localparam int DRAWS = 16;
  localparam logic [15:0] DITHER_SEED = 16'hace1;
  localparam logic [15:0] DITHER_TAPS = 16'hb400;

  // Rayleigh sums, resolved a byte a cycle
  localparam int NUMERATOR_BYTES = 6;
  localparam int DENOMINATOR_BYTES = 3;

  // row collection
  logic                       collecting;
  logic                       loading;
  logic                       load_vector;
  logic [5:0]                 load_count;
  logic [5:0]                 row_count;
  logic                       row_in;
  logic                       row_final;
  logic                       word_in;
  logic                       trace_in;
  logic                       collect_last;
  logic                       collect_bank;

  // row sums in short form, their peak and the shift choice
  logic                       store_valid;
  logic [RECEIVERS-1:0]       store_select;
  logic [31:0]                store_re;
  logic [31:0]                store_im;
  logic [4:0]                 store_length_re;
  logic [4:0]                 store_length_im;
  logic [RECEIVERS-1:0][17:0] y_re;
  logic [RECEIVERS-1:0][17:0] y_im;
  logic [31:0]                peak;
  logic [31:0]                peak_now;
  logic [5:0]                 length_now;
  logic [5:0]                 base_length;

  // vector that the tiles iterate on
  logic [VECTOR_BITS-1:0]     vector;
  logic [31:0]                trace_work;
  logic                       fallback_work;

  // start vector requests
  logic                       start_pending;
  logic                       start_from_words;
  logic                       start_bank;
  logic                       words_in;
  logic                       words_ready;
  logic                       start_go;

  // beat jobs
  logic                       job_active;
  job_t                       job_kind;
  logic [1:0]                 job_beat;
  logic                       job_last;
  logic                       job_bank;
  logic                       job_zero;
  logic                       job_stored;
  logic [7:0][1:0]            lane_beat;
  logic [7:0][1:0]            lane_next;
  logic [7:0][12:0]           lane_re;
  logic [7:0][12:0]           lane_im;
  logic [7:0][5:0]            lane_offset_re;
  logic [7:0][5:0]            lane_offset_im;
  logic [7:0][5:0]            shift_re;
  logic [7:0][5:0]            shift_im;

  // stage 1: rounding windows of one beat, and the entries of a dithered beat
  logic                       first_valid;
  job_t                       first_kind;
  logic [1:0]                 first_beat;
  logic                       first_bank;
  logic                       first_zero;
  logic                       first_last;
  logic [7:0][10:0]           window_i;
  logic [7:0][10:0]           window_q;
  logic [7:0]                 sticky_i;
  logic [7:0]                 sticky_q;
  logic [7:0][17:0]           dithered;

  // stage 2: beat entries
  logic [7:0][8:0]            narrow_i;
  logic [7:0][8:0]            narrow_q;
  logic [7:0][9:0]            wide_i;
  logic [7:0][9:0]            wide_q;
  logic [7:0][17:0]           beat_entries;
  logic                       beat_draws;
  logic                       beat_write;
  logic                       wide_pending;

  // dither
  logic [15:0]                dither;
  logic [15:0]                dither_next;
  logic [15:0]                dither_ahead;
  logic [DRAWS-1:0][5:0]      draw_ahead;

  // eigenvalue terms, in carry-save form until the last row is in
  logic                       finishing;
  logic [8:0]                 entry_i;
  logic [8:0]                 entry_q;
  logic                       term_valid;
  logic [31:0]                term_re;
  logic [31:0]                term_im;
  logic [8:0]                 term_vi;
  logic [8:0]                 term_vq;
  logic                       product_valid;
  logic [47:0]                product_sum;
  logic [47:0]                product_carry;
  logic [23:0]                power_sum;
  logic [23:0]                power_carry;
  logic [47:0]                numerator_sum;
  logic [47:0]                numerator_carry;
  logic [23:0]                denominator_sum;
  logic [23:0]                denominator_carry;
  logic                       terms_pending;
  logic [2:0]                 resolve_step;
  logic                       resolve_go;
  logic                       numerator_carry_in;
  logic                       denominator_carry_in;

  assign row_in = collecting && red_valid && !red_max && !trace_in;
  assign row_final = row_in && row_count == 6'(RECEIVERS - 1);
  assign word_in = loading && red_valid && red_max && load_count >= 6'(WORD_COUNT);
  assign trace_in = loading && red_valid && !red_max
                    && load_count == (load_vector ? 6'(VECTOR_TRACE_COUNT) : 6'(TRACE_COUNT));
  assign words_ready = words_in || word_in && red_tag == 5'(VECTOR_WORDS - 1);
  assign start_go = start_pending && !job_active && !collecting && (!start_from_words || words_ready);

  // Follow the LOAD and ITERATE traffic. A LOAD may start while the last row
  // sums of the ITERATE before it still arrive, and its trace shares the tag
  // of row 16, so its values are told apart by their cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      loading <= 1'b0;
      load_count <= 6'd0;
      row_count <= 6'd0;
      words_in <= 1'b0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
        load_count <= 6'd1;
        load_vector <= start_stored;
      end else if (trace_in) begin
        loading <= 1'b0;
      end else if (loading) begin
        load_count <= load_count + 6'd1;
      end
      if (load_start) begin
        words_in <= 1'b0;
      end else if (word_in && red_tag == 5'(VECTOR_WORDS - 1)) begin
        words_in <= 1'b1;
      end
      if (iterate_start) begin
        collecting <= 1'b1;
        row_count <= 6'd0;
      end else if (row_in) begin
        row_count <= row_count + 6'd1;
        if (row_final) begin
          collecting <= 1'b0;
        end
      end
    end
  end

  // Keep the flags of the next iteration apart, because its ITERATE may be
  // issued while the beats of the last one still leave.
  always_ff @(posedge clk) begin
    if (iterate_start) begin
      collect_last <= iterate_last;
      collect_bank <= target_bank;
    end
  end

  // Store each row sum as its 12 bits from the leading bit down, the length
  // below them and a sticky bit. The shift of the conversion is never less
  // than the length of any row, so no bit that it keeps or rounds is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= row_in;
    end
  end

  always_ff @(posedge clk) begin
    store_select <= red_select;
    store_re <= red_value[31:0];
    store_im <= red_value[63:32];
    store_length_re <= plain_length(red_value[31:0]);
    store_length_im <= plain_length(red_value[63:32]);
  end

  // shift the row a cycle after its length
  always_ff @(posedge clk) begin
    for (int r = 0; r < RECEIVERS; r++) begin
      if (store_valid && store_select[r]) begin
        y_re[r] <= shorten(store_re, store_length_re);
        y_im[r] <= shorten(store_im, store_length_im);
      end
    end
  end

  // Gather the peak as the rows arrive, and keep its bit length from the
  // last row. The length is used only in a cycle with a row, so the
  // magnitude is taken without the row's valid.
  always_comb begin
    peak_now = peak | red_magnitude;
    length_now = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (peak_now[i]) begin
        length_now = 6'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (iterate_start) begin
      peak <= 32'd0;
    end else if (row_in) begin
      peak <= peak_now;
    end
  end

  // shift one more for nine bits than for ten
  always_ff @(posedge clk) begin
    if (row_final) begin
      base_length <= length_now;
    end else if (job_active && job_kind == TURN && job_beat == 2'd3) begin
      base_length <= base_length - 6'd1;
    end
  end

  // record the flags of the last iteration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fallback_work <= 1'b0;
    end else if (start_go) begin
      fallback_work <= 1'b0;
    end else if (row_final && length_now == 6'd0) begin
      fallback_work <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_final && collect_last) begin
      fallback <= fallback_work || length_now == 6'd0;
      sh10 <= length_now == 6'd0 ? -8'sd9 : 8'(length_now) - 8'd9;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_in) begin
      trace_work <= red_value[31:0];
    end
    if (row_final && collect_last) begin
      trace <= trace_work;
    end
  end

  // take a start request, and hold it until its words are in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (start_request) begin
      start_pending <= 1'b1;
    end else if (start_go) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_request) begin
      start_from_words <= start_stored;
      start_bank <= target_bank;
    end
  end

  // Run one job of four beats at a time: the turnaround after the last row,
  // the wide eigenvector after the last turnaround, or a start vector.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_beat <= 2'd0;
    end else if (row_final) begin
      job_active <= 1'b1;
      job_kind <= TURN;
      job_beat <= 2'd0;
      job_last <= collect_last;
      job_bank <= collect_bank;
      job_zero <= length_now == 6'd0;
    end else if (start_go) begin
      job_active <= 1'b1;
      job_kind <= START;
      job_beat <= 2'd0;
      job_last <= 1'b0;
      job_bank <= start_bank;
      job_stored <= start_from_words;
    end else if (job_active) begin
      job_beat <= job_beat + 2'd1;
      if (job_beat == 2'd3) begin
        job_active <= job_kind == TURN && job_last;
        job_kind <= WIDE;
      end
    end
  end

  // Give every entry lane its own copy of the beat count, because one
  // register would drive the row selection of the whole beat.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      if (row_final || start_go) begin
        lane_next[e] = 2'd0;
      end else if (job_active) begin
        lane_next[e] = lane_beat[e] + 2'd1;
      end else begin
        lane_next[e] = lane_beat[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (!rst_n) begin
        lane_beat[e] <= 2'd0;
      end else begin
        lane_beat[e] <= lane_next[e];
      end
    end
  end

  // Fetch each lane's row for the next beat a cycle ahead, so that the row
  // selection stays off the path from the shift to the window.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      {lane_re[e], lane_offset_re[e]} <= fetch(y_re[8 * lane_next[e] + e]);
      {lane_im[e], lane_offset_im[e]} <= fetch(y_im[8 * lane_next[e] + e]);
    end
  end

  // shift each lane by the length of the peak less its own
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      shift_re[e] = base_length - lane_offset_re[e];
      shift_im[e] = base_length - lane_offset_im[e];
    end
  end

  // take the windows of one beat
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      {sticky_i[e], window_i[e]} <= window(lane_re[e], shift_re[e]);
      {sticky_q[e], window_q[e]} <= window(lane_im[e], shift_im[e]);
    end
  end

  // Draw the dither of a beat a cycle ahead, from the state that the beat
  // before leaves, and add it to the stored vector here. The rounded beat
  // then only chooses between two registers on its way to the spine.
  assign dither_ahead = first_valid && first_kind != WIDE && beat_draws ? dither_next : dither;

  always_comb begin
    logic [15:0] state;
    state = dither_ahead;
    for (int k = 0; k < DRAWS; k++) begin
      state = step(state);
      draw_ahead[k] = {!state[5], state[4:0]};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (job_kind == START && job_stored) begin
        dithered[e] <= {dither_add(vector[18 * (8 * lane_beat[e] + e) + 9 +: 9], draw_ahead[2 * e + 1]),
                        dither_add(vector[18 * (8 * lane_beat[e] + e) +: 9], draw_ahead[2 * e])};
      end else begin
        dithered[e] <= {draw_ahead[2 * e + 1], 3'd0, draw_ahead[2 * e], 3'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= job_active;
    end
  end

  always_ff @(posedge clk) begin
    first_kind <= job_kind;
    first_beat <= job_beat;
    first_bank <= job_bank;
    first_zero <= job_zero;
    first_last <= job_last;
  end

  // round the windows, or take the dithered entries of a start or fallback vector
  always_comb begin
    beat_draws = first_kind == START || first_kind == TURN && first_zero;
    for (int e = 0; e < 8; e++) begin
      {narrow_i[e], wide_i[e]} = round_both(window_i[e], sticky_i[e]);
      {narrow_q[e], wide_q[e]} = round_both(window_q[e], sticky_q[e]);
      beat_entries[e] = beat_draws ? dithered[e] : {narrow_q[e], narrow_i[e]};
    end
  end

  // advance the generator by the sixteen draws of one beat
  always_comb begin
    logic [15:0] state;
    state = dither;
    for (int k = 0; k < DRAWS; k++) begin
      state = step(state);
    end
    dither_next = state;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dither <= DITHER_SEED;
    end else if (first_valid && first_kind != WIDE && beat_draws) begin
      dither <= dither_next;
    end
  end

  // Drive the vector beats into the half registers of the spine, and flag
  // the first beat from a register of its own in the same cycle.
  assign beat_valid = first_valid && first_kind != WIDE;
  assign beat_bank = first_bank;
  assign beat_index = first_beat;
  assign beat_data = beat_entries;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_first <= 1'b0;
    end else begin
      vector_first <= job_active && job_kind != WIDE && job_beat == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    vector_start <= job_kind == START;
  end

  // Keep the vector that the tiles iterate on, written as its beats leave.
  // The last turnaround of a subband is left out, because its vector is
  // only saved and the next subband's stored words may arrive in the same
  // cycles.
  assign beat_write = first_valid && (first_kind == START || first_kind == TURN && !first_last);

  always_ff @(posedge clk) begin
    if (word_in) begin
      for (int m = 0; m < VECTOR_WORDS; m++) begin
        if (red_tag == 5'(m)) begin
          vector[64*m +: 64] <= red_value;
        end
      end
    end
    if (beat_write) begin
      for (int e = 0; e < RECEIVERS; e++) begin
        if (first_beat == 2'(e / 8)) begin
          vector[18*e +: 18] <= beat_entries[e % 8];
        end
      end
    end
  end

  // keep the eigenvector until the report packer has taken it
  always_ff @(posedge clk) begin
    if (first_valid && first_kind == WIDE) begin
      for (int e = 0; e < RECEIVERS; e++) begin
        if (first_beat == 2'(e / 8)) begin
          eigenvector[e] <= first_zero ? 20'd0 : {wide_q[e % 8], wide_i[e % 8]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wide_pending <= 1'b0;
    end else if (row_final && collect_last) begin
      wide_pending <= 1'b1;
    end else if (first_valid && first_kind == WIDE && first_beat == 2'd3) begin
      wide_pending <= 1'b0;
    end
  end

  // pick the row sum and its vector entry in the last iteration
  always_comb begin
    entry_i = 9'd0;
    entry_q = 9'd0;
    for (int r = 0; r < RECEIVERS; r++) begin
      entry_i = entry_i | {9{red_select[r]}} & vector[18*r +: 9];
      entry_q = entry_q | {9{red_select[r]}} & vector[18*r + 9 +: 9];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      term_valid <= row_in && collect_last;
      product_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_re <= red_value[31:0];
    term_im <= red_value[63:32];
    term_vi <= entry_i;
    term_vq <= entry_q;
  end

  // Form the products of a row and the power of its entry as sum and carry
  // words, and add them into sums that stay in that form. No carry runs
  // along a word until the last row is in.
  always_ff @(posedge clk) begin
    // the power needs only the low 24 bits of the product words
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] power_wide_sum;
    logic [47:0] power_wide_carry;
    /* verilator lint_on UNUSEDSIGNAL */
    {product_sum, product_carry} <= multiply_add(term_re, term_vi, term_im, term_vq);
    {power_wide_sum, power_wide_carry} = multiply_add(32'($signed(term_vi)), term_vi, 32'($signed(term_vq)), term_vq);
    power_sum <= power_wide_sum[23:0];
    power_carry <= power_wide_carry[23:0];
  end

  always_ff @(posedge clk) begin
    logic [47:0] sum;
    logic [47:0] carry;
    if (iterate_start && iterate_last) begin
      numerator_sum <= 48'd0;
      numerator_carry <= 48'd0;
      denominator_sum <= 24'd0;
      denominator_carry <= 24'd0;
    end else if (product_valid) begin
      {sum, carry} = add3(numerator_sum, numerator_carry, product_sum);
      {numerator_sum, numerator_carry} <= add3(sum, carry, product_carry);
      {sum, carry} = add3({24'd0, denominator_sum}, {24'd0, denominator_carry}, {24'd0, power_sum});
      {sum, carry} = add3(sum, carry, {24'd0, power_carry});
      denominator_sum <= sum[23:0];
      denominator_carry <= carry[23:0];
    end
  end

  assign terms_pending = term_valid || product_valid;

  // Resolve the sums a byte a cycle once the last row is in, while the wide
  // eigenvector is still being written.
  assign resolve_go = finishing && !terms_pending && resolve_step != 3'(NUMERATOR_BYTES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_step <= 3'(NUMERATOR_BYTES);
    end else if (row_final && collect_last) begin
      resolve_step <= 3'd0;
    end else if (resolve_go) begin
      resolve_step <= resolve_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_go) begin
      for (int b = 0; b < NUMERATOR_BYTES; b++) begin
        if (resolve_step == 3'(b)) begin
          {numerator_carry_in, numerator[8*b +: 8]} <= 9'(numerator_sum[8*b +: 8]) + 9'(numerator_carry[8*b +: 8])
                                                       + 9'(b != 0 && numerator_carry_in);
        end
      end
      for (int b = 0; b < DENOMINATOR_BYTES; b++) begin
        if (resolve_step == 3'(b)) begin
          {denominator_carry_in, denominator[8*b +: 8]} <= 9'(denominator_sum[8*b +: 8])
                                                           + 9'(denominator_carry[8*b +: 8])
                                                           + 9'(b != 0 && denominator_carry_in);
        end
      end
    end
  end

  // Offer the results once the sums are resolved and the wide eigenvector
  // is written, because the report packer copies it with the divider's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (row_final && collect_last) begin
        finishing <= 1'b1;
      end else if (finishing && resolve_step == 3'(NUMERATOR_BYTES) && !wide_pending) begin
        finishing <= 1'b0;
        result_valid <= 1'b1;
      end
      if (result_release) begin
        result_valid <= 1'b0;
      end
    end
  end

  // Form a x v + b x w for signed 9-bit v and w as a sum and a carry word,
  // in 48 bits. Each set bit of v adds a shifted a, and its sign bit a
  // negated one, which is the complement plus one at bit 8.
  function automatic logic [95:0] multiply_add(input logic [31:0] a, input logic [8:0] v,
                                               input logic [31:0] b, input logic [8:0] w);
    logic [18:0][47:0] rows;
    logic [47:0]       a_wide;
    logic [47:0]       b_wide;
    a_wide = 48'($signed(a));
    b_wide = 48'($signed(b));
    for (int j = 0; j < 8; j++) begin
      rows[j] = v[j] ? a_wide << j : 48'd0;
      rows[9 + j] = w[j] ? b_wide << j : 48'd0;
    end
    rows[8] = v[8] ? ~a_wide << 8 : 48'd0;
    rows[17] = w[8] ? ~b_wide << 8 : 48'd0;
    rows[18] = {38'd0, {1'b0, v[8]} + {1'b0, w[8]}, 8'd0};
    return compress19(rows);
  endfunction

  // reduce nineteen words to two with six levels of full adders: 19, 13, 9, 6, 4, 3 and 2 words
  function automatic logic [95:0] compress19(input logic [18:0][47:0] rows);
    logic [12:0][47:0] first;
    logic [8:0][47:0]  second;
    logic [5:0][47:0]  third;
    logic [3:0][47:0]  fourth;
    logic [2:0][47:0]  fifth;
    for (int g = 0; g < 6; g++) begin
      {first[2*g], first[2*g+1]} = add3(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    first[12] = rows[18];
    for (int g = 0; g < 4; g++) begin
      {second[2*g], second[2*g+1]} = add3(first[3*g], first[3*g+1], first[3*g+2]);
    end
    second[8] = first[12];
    for (int g = 0; g < 3; g++) begin
      {third[2*g], third[2*g+1]} = add3(second[3*g], second[3*g+1], second[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {fourth[2*g], fourth[2*g+1]} = add3(third[3*g], third[3*g+1], third[3*g+2]);
    end
    {fifth[0], fifth[1]} = add3(fourth[0], fourth[1], fourth[2]);
    fifth[2] = fourth[3];
    return add3(fifth[0], fifth[1], fifth[2]);
  endfunction

  // add three words in carry-save form, dropping the carry out of bit 47
  function automatic logic [95:0] add3(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    logic [46:0] carry;
    carry = a[46:0] & b[46:0] | a[46:0] & c[46:0] | b[46:0] & c[46:0];
    return {a ^ b ^ c, carry, 1'b0};
  endfunction

  // one draw of the dither generator
  function automatic logic [15:0] step(input logic [15:0] state);
    return state[0] ? (state >> 1) ^ DITHER_TAPS : state >> 1;
  endfunction

  // bit length of a row sum's one's complement
  function automatic logic [4:0] plain_length(input logic [31:0] value);
    logic [31:0] plain;
    logic [4:0]  length;
    plain = value ^ {32{value[31]}};
    length = 5'd0;
    for (int i = 0; i < 31; i++) begin
      if (plain[i]) begin
        length = 5'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [17:0] shorten(input logic [31:0] value, input logic [4:0] length);
    logic [42:0] extended;
    logic [11:0] shifted;
    extended = {value[31], value, 10'd0};
    shifted = 12'(extended >> length);
    return {|(extended & ((43'd1 << length) - 43'd1)), length, shifted};
  endfunction

  // The window of a short row sum is shifted by the length of the peak, one
  // more for nine bits, less the row's own length. Keep the sticky bit and
  // the 12 bits of a row, and its length less one, so that the shift is one
  // subtraction.
  function automatic logic [18:0] fetch(input logic [17:0] short);
    return {short[17], short[11:0], {1'b0, short[16:12]} - 6'd1};
  endfunction

  // Shift the 12 bits of a short row sum right so that bit 0 of the window
  // is the round bit, and gather every bit below it into the sticky bit.
  function automatic logic [11:0] window(input logic [12:0] bits, input logic [5:0] shift);
    logic [3:0]  amount;
    logic [10:0] taken;
    amount = shift > 6'd12 ? 4'd12 : shift[3:0];
    taken = 11'($signed(bits[11:0]) >>> amount);
    return {bits[12] || |(bits[11:0] & ((12'd1 << amount) - 12'd1)), taken};
  endfunction

  // Round a window to nine and to ten bits with one incrementer. The nine
  // bits are the low bits of the ten, so only the saturation differs.
  function automatic logic [18:0] round_both(input logic [10:0] taken, input logic below);
    logic       round;
    logic [9:0] base;
    logic [9:0] rounded;
    round = taken[0] && (below || taken[1]);
    base = taken[10:1];
    rounded = base + 10'(round);
    return {(base[8:0] == 9'h0ff && round) ? 9'h0ff : rounded[8:0],
            (base == 10'h1ff && round) ? base : rounded};
  endfunction

  function automatic logic [8:0] dither_add(input logic [8:0] stored, input logic [5:0] offset);
    logic [9:0] sum;
    sum = 10'($signed(stored)) + 10'($signed(offset));
    if (sum[9] != sum[8]) begin
      return sum[9] ? 9'h100 : 9'h0ff;
    end
    return sum[8:0];
  endfunction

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

  // check that the previous results have been sent before new ones are written
  always @(posedge clk) begin
    if (checks_armed && row_final && collect_last && result_valid && !result_release) begin
      $error("normalize: results overwritten before release");
    end
    if (checks_armed && start_request && start_pending) begin
      $error("normalize: start vector requested twice");
    end
  end
`endif

endmodule
