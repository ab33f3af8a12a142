// Power-iteration normalizer

module ice_normalize
  import ice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // reduced values
  input  logic                         red_valid,
  input  logic                         red_max,
  input  logic [4:0]                   red_tag,
  input  logic [63:0]                  red_value,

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

  // vector beats to the broadcast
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
  localparam int LOAD_PATH = 4;
  localparam int WORD_COUNT = LOAD_FIRST_WORD + LOAD_PATH;
  localparam int TRACE_COUNT = LOAD_DONE + LOAD_PATH;
  localparam int VECTOR_TRACE_COUNT = LOAD_VECTOR_DONE + LOAD_PATH;

  // dither generator, sixteen draws a beat
  localparam int DRAWS = 16;
  localparam logic [15:0] DITHER_SEED = 16'hace1;
  localparam logic [15:0] DITHER_TAPS = 16'hb400;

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
  logic [RECEIVERS-1:0][17:0] y_re;
  logic [RECEIVERS-1:0][17:0] y_im;
  logic [31:0]                peak;
  logic [31:0]                peak_next;
  logic [5:0]                 length_next;
  logic [5:0]                 shift_base;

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
  logic [7:0][1:0]            lane_beat;
  logic                       job_last;
  logic                       job_bank;
  logic                       job_zero;
  logic                       job_stored;

  // stage 1: rounding windows of one beat
  logic                       first_valid;
  job_t                       first_kind;
  logic [1:0]                 first_beat;
  logic [7:0][1:0]            first_lane;
  logic                       first_bank;
  logic                       first_zero;
  logic                       first_stored;
  logic                       first_last;
  logic [7:0][10:0]           window_i;
  logic [7:0][10:0]           window_q;
  logic [7:0]                 sticky_i;
  logic [7:0]                 sticky_q;

  // stage 2: beat entries
  logic [7:0][8:0]            narrow_i;
  logic [7:0][8:0]            narrow_q;
  logic [7:0][9:0]            wide_i;
  logic [7:0][9:0]            wide_q;
  logic [7:0][17:0]           beat_entries;
  logic                       beat_draws;
  logic                       beat_write;

  // dither
  logic [15:0]                dither;
  logic [15:0]                dither_next;
  logic [DRAWS-1:0][5:0]      draw;

  // eigenvalue terms
  logic                       finishing;
  logic                       term_valid;
  logic [31:0]                term_re;
  logic [31:0]                term_im;
  logic [8:0]                 term_vi;
  logic [8:0]                 term_vq;
  logic                       product_valid;
  logic [25:0]                product_i_low;
  logic [24:0]                product_i_high;
  logic [25:0]                product_q_low;
  logic [24:0]                product_q_high;
  logic [17:0]                product_power;
  logic                       partial_valid;
  logic [26:0]                partial_low;
  logic [25:0]                partial_high;
  logic [17:0]                partial_power;
  logic                       sum_valid;
  logic [42:0]                sum_term;
  logic [17:0]                sum_power;
  logic [47:0]                numerator_work;
  logic [23:0]                denominator_work;
  logic                       terms_pending;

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
    for (int r = 0; r < RECEIVERS; r++) begin
      if (row_in && red_tag == 5'(r)) begin
        y_re[r] <= shorten(red_value[31:0]);
        y_im[r] <= shorten(red_value[63:32]);
      end
    end
  end

  // Choose the shift as the rows arrive, so that the conversion can start
  // in the cycle after the last row.
  always_comb begin
    peak_next = (row_count == 6'd0 ? 32'd0 : peak) | magnitude(red_value[31:0]) | magnitude(red_value[63:32]);
    length_next = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (peak_next[i]) begin
        length_next = 6'(i + 1);
      end
    end
  end

  // shift one more for nine bits than for ten
  always_ff @(posedge clk) begin
    if (row_in) begin
      peak <= peak_next;
      shift_base <= length_next + 6'd1;
    end else if (job_active && job_kind == TURN && job_beat == 2'd3) begin
      shift_base <= shift_base - 6'd1;
    end
  end

  // record the flags of the last iteration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fallback_work <= 1'b0;
    end else if (start_go) begin
      fallback_work <= 1'b0;
    end else if (row_final && peak_next == 32'd0) begin
      fallback_work <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_final && collect_last) begin
      fallback <= fallback_work || peak_next == 32'd0;
      sh10 <= peak_next == 32'd0 ? -8'sd9 : 8'(length_next) - 8'd9;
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
      job_zero <= peak_next == 32'd0;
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

  // Give every entry lane its own copy of the beat count. One register would
  // drive the row selection of the whole beat, at the start of the two
  // longest paths.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (!rst_n || row_final || start_go) begin
        lane_beat[e] <= 2'd0;
      end else if (job_active) begin
        lane_beat[e] <= lane_beat[e] + 2'd1;
      end
    end
  end

  // take the windows of one beat
  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      {sticky_i[e], window_i[e]} <= window(y_re[8 * lane_beat[e] + e], shift_base);
      {sticky_q[e], window_q[e]} <= window(y_im[8 * lane_beat[e] + e], shift_base);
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
    first_lane <= lane_beat;
    first_bank <= job_bank;
    first_zero <= job_zero;
    first_stored <= job_stored;
    first_last <= job_last;
  end

  // round the windows, or dither a start or fallback vector
  always_comb begin
    beat_draws = first_kind == START || first_kind == TURN && first_zero;
    for (int e = 0; e < 8; e++) begin
      {narrow_i[e], wide_i[e]} = round_both(window_i[e], sticky_i[e]);
      {narrow_q[e], wide_q[e]} = round_both(window_q[e], sticky_q[e]);
      if (first_kind == START && first_stored) begin
        beat_entries[e] = {dither_add(vector[18 * (8 * first_lane[e] + e) + 9 +: 9], draw[2 * e + 1]),
                           dither_add(vector[18 * (8 * first_lane[e] + e) +: 9], draw[2 * e])};
      end else if (beat_draws) begin
        beat_entries[e] = {draw[2 * e + 1], 3'd0, draw[2 * e], 3'd0};
      end else begin
        beat_entries[e] = {narrow_q[e], narrow_i[e]};
      end
    end
  end

  // draw sixteen dither values for one beat
  always_comb begin
    logic [15:0] state;
    state = dither;
    for (int k = 0; k < DRAWS; k++) begin
      state = state[0] ? (state >> 1) ^ DITHER_TAPS : state >> 1;
      draw[k] = {!state[5], state[4:0]};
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

  // drive the vector beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      vector_first <= 1'b0;
    end else begin
      beat_valid <= first_valid && first_kind != WIDE;
      vector_first <= first_valid && first_kind != WIDE && first_beat == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    beat_bank <= first_bank;
    beat_index <= first_beat;
    beat_data <= beat_entries;
    vector_start <= first_kind == START;
  end

  // Keep the vector that the tiles iterate on, written from the beat
  // register. The last turnaround of a subband is left out, because its
  // vector is only saved and the next subband's stored words may arrive in
  // the same cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write <= 1'b0;
    end else begin
      beat_write <= first_valid && (first_kind == START || first_kind == TURN && !first_last);
    end
  end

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
        if (beat_index == 2'(e / 8)) begin
          vector[18*e +: 18] <= beat_data[18 * (e % 8) +: 18];
        end
      end
    end
  end

  // keep the eigenvector until the report has been sent
  always_ff @(posedge clk) begin
    if (first_valid && first_kind == WIDE) begin
      for (int e = 0; e < RECEIVERS; e++) begin
        if (first_beat == 2'(e / 8)) begin
          eigenvector[e] <= first_zero ? 20'd0 : {wide_q[e % 8], wide_i[e % 8]};
        end
      end
    end
  end

  // pick the row sum and its vector entry in the last iteration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      product_valid <= 1'b0;
      partial_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      term_valid <= row_in && collect_last;
      product_valid <= term_valid;
      partial_valid <= product_valid;
      sum_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_re <= red_value[31:0];
    term_im <= red_value[63:32];
    for (int r = 0; r < RECEIVERS; r++) begin
      if (red_tag == 5'(r)) begin
        term_vi <= vector[18*r +: 9];
        term_vq <= vector[18*r + 9 +: 9];
      end
    end
  end

  // multiply in halves of the row sum
  always_ff @(posedge clk) begin
    product_i_low <= 26'($signed(term_vi) * $signed({1'b0, term_re[15:0]}));
    product_i_high <= 25'($signed(term_vi) * $signed(term_re[31:16]));
    product_q_low <= 26'($signed(term_vq) * $signed({1'b0, term_im[15:0]}));
    product_q_high <= 25'($signed(term_vq) * $signed(term_im[31:16]));
    product_power <= 18'($signed(term_vi) * $signed(term_vi) + $signed(term_vq) * $signed(term_vq));
  end

  always_ff @(posedge clk) begin
    partial_low <= 27'($signed(product_i_low) + $signed(product_q_low));
    partial_high <= 26'($signed(product_i_high) + $signed(product_q_high));
    partial_power <= product_power;
  end

  always_ff @(posedge clk) begin
    sum_term <= 43'($signed({partial_high, 16'd0}) + $signed(partial_low));
    sum_power <= partial_power;
  end

  // accumulate numerator and denominator
  always_ff @(posedge clk) begin
    if (iterate_start && iterate_last) begin
      numerator_work <= 48'd0;
      denominator_work <= 24'd0;
    end else if (sum_valid) begin
      numerator_work <= numerator_work + 48'($signed(sum_term));
      denominator_work <= denominator_work + 24'(sum_power);
    end
  end

  assign terms_pending = term_valid || product_valid || partial_valid || sum_valid;

  // Offer the results once the sums are complete. The wide eigenvector is
  // written a few cycles later, long before the report reaches it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finishing <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (row_final && collect_last) begin
        finishing <= 1'b1;
      end else if (finishing && !terms_pending) begin
        finishing <= 1'b0;
        result_valid <= 1'b1;
      end
      if (result_release) begin
        result_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finishing && !terms_pending) begin
      numerator <= numerator_work;
      denominator <= denominator_work;
    end
  end

  function automatic logic [31:0] magnitude(input logic [31:0] value);
    return value[31] ? 32'd0 - value : value;
  endfunction

  function automatic logic [17:0] shorten(input logic [31:0] value);
    logic [31:0] plain;
    logic [4:0]  length;
    logic [42:0] extended;
    logic [11:0] shifted;
    plain = value ^ {32{value[31]}};
    length = 5'd0;
    for (int i = 0; i < 31; i++) begin
      if (plain[i]) begin
        length = 5'(i + 1);
      end
    end
    extended = {value[31], value, 10'd0};
    shifted = 12'(extended >> length);
    return {|(extended & ((43'd1 << length) - 43'd1)), length, shifted};
  endfunction

  // Shift a short row sum right so that bit 0 of the window is the round
  // bit, and gather every bit below it into the sticky bit.
  function automatic logic [11:0] window(input logic [17:0] short, input logic [5:0] base);
    logic [5:0]  shift;
    logic [3:0]  amount;
    logic [10:0] taken;
    shift = base - {1'b0, short[16:12]};
    amount = shift > 6'd12 ? 4'd12 : shift[3:0];
    taken = 11'($signed(short[11:0]) >>> amount);
    return {short[17] || |(short[11:0] & ((12'd1 << amount) - 12'd1)), taken};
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
  // check that the previous results have been sent before new ones are written
  always @(posedge clk) begin
    if (rst_n && row_final && collect_last && result_valid && !result_release) begin
      $error("normalize: results overwritten before release");
    end
    if (rst_n && start_request && start_pending) begin
      $error("normalize: start vector requested twice");
    end
  end
`endif

endmodule
