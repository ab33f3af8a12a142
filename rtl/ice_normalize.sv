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
  input  logic                         ones_start,
  input  logic                         iterate_start,
  input  logic                         iterate_last,
  input  logic                         target_bank,
  input  logic                         result_release,

  // progress
  output logic                         rows_done,
  output logic                         vector_first,
  output logic                         busy,

  // vector beats to the broadcast
  output logic                         beat_valid,
  output logic                         beat_bank,
  output logic [1:0]                   beat_index,
  output logic [143:0]                 beat_data,

  // results of the subband
  output logic                         result_valid,
  output logic [RECEIVERS-1:0][19:0]   eigenvector,
  output logic [7:0]                   sh10,
  output logic                         fallback,
  output logic [47:0]                  numerator,
  output logic [23:0]                  denominator,
  output logic [31:0]                  trace
);

  typedef enum logic [2:0] {
    IDLE,
    CHOOSE,
    VECTOR,
    WIDE,
    FINISH,
    ONES
  } phase_t;

  localparam int VECTOR_BITS = RECEIVERS * 18;
  localparam logic [17:0] ALL_ONES_ENTRY = 18'd255;

  phase_t                     phase;
  logic [1:0]                 beat;
  logic                       bank;
  logic                       collecting;
  logic                       loading;
  logic                       last;
  logic                       pending_last;
  logic                       pending_bank;
  logic [5:0]                 row_count;
  logic                       row_in;
  logic                       word_in;
  logic                       trace_in;

  // row sums and the current vector
  logic [RECEIVERS-1:0][31:0] y_re;
  logic [RECEIVERS-1:0][31:0] y_im;
  logic [31:0]                peak;
  logic [VECTOR_BITS-1:0]     vector;
  logic [31:0]                trace_work;
  logic                       fallback_work;

  // shift choice
  logic [32:0]                select;
  logic [43:0]                mask;
  logic                       zero;
  logic [32:0]                select_next;
  logic [43:0]                mask_next;
  logic [5:0]                 bit_length;

  // converted beat
  logic [7:0][9:0]            beat_i;
  logic [7:0][9:0]            beat_q;
  logic [7:0][31:0]           beat_re;
  logic [7:0][31:0]           beat_im;

  // eigenvalue terms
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

  assign row_in = collecting && red_valid && !red_max;
  assign word_in = loading && red_valid && red_max && red_tag < 5'(VECTOR_WORDS);
  assign trace_in = loading && red_valid && !red_max && red_tag == 5'd16;

  // follow the LOAD and ITERATE traffic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      loading <= 1'b0;
      row_count <= 6'd0;
      rows_done <= 1'b0;
    end else begin
      rows_done <= 1'b0;
      if (load_start) begin
        loading <= 1'b1;
      end else if (trace_in) begin
        loading <= 1'b0;
      end
      if (iterate_start) begin
        collecting <= 1'b1;
        row_count <= 6'd0;
      end else if (row_in) begin
        row_count <= row_count + 6'd1;
        if (row_count == 6'd31) begin
          collecting <= 1'b0;
          rows_done <= 1'b1;
        end
      end
    end
  end

  // Keep the flags of the next iteration apart, because its ITERATE may be
  // issued while the beats of the last one still leave.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_last <= 1'b0;
      last <= 1'b0;
    end else begin
      if (iterate_start) begin
        pending_last <= iterate_last;
      end
      if (phase == CHOOSE) begin
        last <= pending_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (iterate_start) begin
      pending_bank <= target_bank;
    end
    if (ones_start) begin
      bank <= target_bank;
    end else if (phase == CHOOSE) begin
      bank <= pending_bank;
    end
  end

  // store the row sums and their peak
  always_ff @(posedge clk) begin
    for (int r = 0; r < RECEIVERS; r++) begin
      if (row_in && red_tag == 5'(r)) begin
        y_re[r] <= red_value[31:0];
        y_im[r] <= red_value[63:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (iterate_start) begin
      peak <= 32'd0;
    end else if (row_in) begin
      peak <= peak | magnitude(red_value[31:0]) | magnitude(red_value[63:32]);
    end
  end

  // keep the vector that the tiles iterate on
  always_ff @(posedge clk) begin
    if (word_in) begin
      for (int m = 0; m < VECTOR_WORDS; m++) begin
        if (red_tag == 5'(m)) begin
          vector[64*m +: 64] <= red_value;
        end
      end
    end else if (phase == ONES || (phase == VECTOR && zero && !last)) begin
      for (int e = 0; e < RECEIVERS; e++) begin
        if (beat == 2'(e / 8)) begin
          vector[18*e +: 18] <= ALL_ONES_ENTRY;
        end
      end
    end else if (phase == VECTOR && !last) begin
      for (int e = 0; e < RECEIVERS; e++) begin
        if (beat == 2'(e / 8)) begin
          vector[18*e +: 18] <= {beat_q[e % 8][8:0], beat_i[e % 8][8:0]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trace_in) begin
      trace_work <= red_value[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fallback_work <= 1'b0;
    end else if (load_start) begin
      fallback_work <= 1'b0;
    end else if (phase == CHOOSE && zero_peak(peak)) begin
      fallback_work <= 1'b1;
    end
  end

  // choose the shift from the leading one of the peak
  always_comb begin
    select_next = 33'd0;
    mask_next = 44'd0;
    bit_length = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (peak[i]) begin
        select_next = 33'd1 << (i + 1);
        bit_length = 6'(i + 1);
      end
    end
    for (int i = 0; i < 33; i++) begin
      mask_next[i] = |(select_next >> (i + 1));
    end
  end

  // convert one beat of eight entries
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beat_re[i] = y_re[8 * beat + i];
      beat_im[i] = y_im[8 * beat + i];
      beat_i[i] = convert(beat_re[i], select, mask, phase == WIDE);
      beat_q[i] = convert(beat_im[i], select, mask, phase == WIDE);
    end
  end

  // step through the phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      beat <= 2'd0;
      beat_valid <= 1'b0;
      vector_first <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      beat_valid <= 1'b0;
      vector_first <= 1'b0;
      if (result_release) begin
        result_valid <= 1'b0;
      end
      case (phase)
        IDLE: begin
          beat <= 2'd0;
          if (row_in && row_count == 6'd31) begin
            phase <= CHOOSE;
          end else if (ones_start) begin
            phase <= ONES;
          end
        end
        CHOOSE: begin
          phase <= VECTOR;
        end
        VECTOR: begin
          beat_valid <= 1'b1;
          vector_first <= beat == 2'd0;
          beat <= beat + 2'd1;
          if (beat == 2'd3) begin
            phase <= last ? WIDE : IDLE;
          end
        end
        WIDE: begin
          beat <= beat + 2'd1;
          if (beat == 2'd3) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          if (!terms_pending) begin
            result_valid <= 1'b1;
            phase <= IDLE;
          end
        end
        ONES: begin
          beat_valid <= 1'b1;
          vector_first <= beat == 2'd0;
          beat <= beat + 2'd1;
          if (beat == 2'd3) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign busy = phase != IDLE;

  always_ff @(posedge clk) begin
    if (phase == CHOOSE) begin
      select <= select_next;
      mask <= mask_next;
      zero <= zero_peak(peak);
    end else if (phase == VECTOR && beat == 2'd3) begin
      select <= select >> 1;
      mask <= mask >> 1;
    end
  end

  // drive the vector beats
  always_ff @(posedge clk) begin
    beat_bank <= bank;
    beat_index <= beat;
    for (int i = 0; i < 8; i++) begin
      if (phase == ONES || zero) begin
        beat_data[18*i +: 18] <= ALL_ONES_ENTRY;
      end else begin
        beat_data[18*i +: 18] <= {beat_q[i][8:0], beat_i[i][8:0]};
      end
    end
  end

  // record the results of the last iteration
  always_ff @(posedge clk) begin
    if (iterate_start && iterate_last) begin
      trace <= trace_work;
    end
    if (phase == CHOOSE && pending_last) begin
      fallback <= fallback_work || zero_peak(peak);
      sh10 <= zero_peak(peak) ? -8'sd9 : 8'(bit_length) - 8'd9;
    end
    if (phase == WIDE) begin
      for (int e = 0; e < RECEIVERS; e++) begin
        if (beat == 2'(e / 8)) begin
          eigenvector[e] <= zero ? 20'd0 : {beat_q[e % 8], beat_i[e % 8]};
        end
      end
    end
    if (phase == FINISH) begin
      numerator <= numerator_work;
      denominator <= denominator_work;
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
      term_valid <= row_in && pending_last;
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

  function automatic logic [31:0] magnitude(input logic [31:0] value);
    return value[31] ? 32'd0 - value : value;
  endfunction

  function automatic logic zero_peak(input logic [31:0] value);
    return value == 32'd0;
  endfunction

  // Convert a row sum to 9 or 10 bits. The select picks the bit below the
  // result (the round bit) in the row sum extended by nine zero bits, and the
  // mask covers every bit under it.
  function automatic logic [9:0] convert(input logic [31:0] value, input logic [32:0] position, input logic [43:0] below, input logic wide);
    logic [43:0] extended;
    logic [10:0] window;
    logic        sticky;
    logic        round;
    logic [9:0]  base;
    logic [8:0]  narrow;
    logic [8:0]  rounded;
    extended = {{3{value[31]}}, value, 9'd0};
    window = 11'd0;
    for (int q = 0; q < 33; q++) begin
      if (position[q]) begin
        window = window | extended[q +: 11];
      end
    end
    sticky = |(extended & below);
    round = window[0] && (sticky || window[1]);
    base = window[10:1];
    narrow = window[9:1];
    if (wide) begin
      return (base == 10'h1ff && round) ? base : base + 10'(round);
    end
    rounded = (narrow == 9'h0ff && round) ? narrow : narrow + 9'(round);
    return {rounded[8], rounded};
  endfunction

`ifndef SYNTHESIS
  // check that the previous results have left before new ones are written
  always @(posedge clk) begin
    if (rst_n && phase == WIDE && result_valid && !result_release) begin
      $error("normalize: results overwritten before release");
    end
  end
`endif

endmodule
