// Partial value reduction

module ice_reduce
  import ice_pkg::*;
#(
  parameter int BAYS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // tile outputs, tile b north and tile b + BAYS south of bay b
  input  logic [2*BAYS-1:0]          part_valid,
  input  logic [2*BAYS-1:0]          part_max,
  input  logic [2*BAYS-1:0][4:0]     part_tag,
  input  logic [2*BAYS-1:0][63:0]    part_data,

  // reduced value, three cycles after the tiles
  output logic                       out_valid,
  output logic                       out_max,
  output logic [4:0]                 out_tag,
  output logic [63:0]                out_value,

  // one-hot tag, and the OR of the magnitudes of the two parts of a sum
  output logic [RECEIVERS-1:0]       out_select,
  output logic [31:0]                out_magnitude
);

  // Take control from a tile next to the centre. The tiles run in lockstep.
  localparam int CONTROL_TILE = BAYS / 2 - 1;
  localparam int PAIRS = BAYS / 2;

  // the compression takes three pairs of bays
  if (BAYS != 6) begin : bays_check
    $fatal(1, "reduce: the compression is written for six bays, not %0d", BAYS);
  end

  logic                        pair_valid;
  logic                        pair_max;
  logic [4:0]                  pair_tag;
  logic [PAIRS-1:0][30:0]      pair_re_sum;
  logic [PAIRS-1:0][30:0]      pair_re_carry;
  logic [PAIRS-1:0][30:0]      pair_im_sum;
  logic [PAIRS-1:0][30:0]      pair_im_carry;
  logic [PAIRS-1:0][63:0]      pair_or;

  logic                        saved_valid;
  logic                        saved_max;
  logic [4:0]                  saved_tag;
  logic [30:0]                 saved_re_sum;
  logic [30:0]                 saved_re_carry;
  logic [30:0]                 saved_im_sum;
  logic [30:0]                 saved_im_carry;
  logic [63:0]                 saved_or;

  logic [30:0]                 total_re;
  logic [30:0]                 total_im;
  logic [30:0]                 negated_re;
  logic [30:0]                 negated_im;
  logic [30:0]                 magnitude;

  // Compress the four tiles of each pair of bays to a sum and a carry word
  // between the two bays. Two levels of full adders fit beside the tiles'
  // output delay, where a 31-bit add did not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= part_valid[CONTROL_TILE];
    end
  end

  always_ff @(posedge clk) begin
    pair_max <= part_max[CONTROL_TILE];
    pair_tag <= part_tag[CONTROL_TILE];
    for (int p = 0; p < PAIRS; p++) begin
      {pair_re_sum[p], pair_re_carry[p]} <= compress4(part_data[2*p][30:0], part_data[2*p+1][30:0],
                                                      part_data[2*p+BAYS][30:0], part_data[2*p+1+BAYS][30:0]);
      {pair_im_sum[p], pair_im_carry[p]} <= compress4(part_data[2*p][62:32], part_data[2*p+1][62:32],
                                                      part_data[2*p+BAYS][62:32], part_data[2*p+1+BAYS][62:32]);
      pair_or[p] <= part_data[2*p] | part_data[2*p+1] | part_data[2*p+BAYS] | part_data[2*p+1+BAYS];
    end
  end

  // Compress the three pairs at the centre. Peaks and vector words take an
  // OR instead of a maximum, because the OR has the bit length of the
  // maximum, which is all that the exponent needs, and the vector words are
  // the same in every tile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saved_valid <= 1'b0;
    end else begin
      saved_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    saved_max <= pair_max;
    saved_tag <= pair_tag;
    saved_or <= pair_or[0] | pair_or[1] | pair_or[2];
    {saved_re_sum, saved_re_carry} <= compress6(pair_re_sum, pair_re_carry);
    {saved_im_sum, saved_im_carry} <= compress6(pair_im_sum, pair_im_carry);
  end

  // Add the sum and carry words, and their negation beside them for the
  // magnitude that the normalizer needs for its shift.
  always_comb begin
    total_re = saved_re_sum + saved_re_carry;
    total_im = saved_im_sum + saved_im_carry;
    negated_re = ~saved_re_sum + ~saved_re_carry + 31'd2;
    negated_im = ~saved_im_sum + ~saved_im_carry + 31'd2;
    magnitude = (total_re[30] ? negated_re : total_re) | (total_im[30] ? negated_im : total_im);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= saved_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_max <= saved_max;
    out_tag <= saved_tag;
    for (int r = 0; r < RECEIVERS; r++) begin
      out_select[r] <= saved_tag == 5'(r);
    end
    if (saved_max) begin
      out_value <= saved_or;
    end else begin
      out_value <= {total_im[30], total_im, total_re[30], total_re};
    end
    out_magnitude <= {1'b0, magnitude};
  end

  // reduce four words to two with two levels of full adders
  function automatic logic [61:0] compress4(input logic [30:0] a, input logic [30:0] b,
                                            input logic [30:0] c, input logic [30:0] d);
    logic [30:0] sum;
    logic [30:0] carry;
    {sum, carry} = add3(a, b, c);
    return add3(sum, carry, d);
  endfunction

  // reduce three sum and carry pairs to one with three levels of full adders
  function automatic logic [61:0] compress6(input logic [PAIRS-1:0][30:0] sums, input logic [PAIRS-1:0][30:0] carries);
    logic [30:0] sum_a;
    logic [30:0] carry_a;
    logic [30:0] sum_b;
    logic [30:0] carry_b;
    {sum_a, carry_a} = add3(sums[0], carries[0], sums[1]);
    {sum_b, carry_b} = add3(carries[1], sums[2], carries[2]);
    {sum_a, carry_a} = add3(sum_a, carry_a, sum_b);
    return add3(sum_a, carry_a, carry_b);
  endfunction

  // Add in 31 bits and drop the carry out of bit 30. A part of a row sum, or
  // of any share of it, is at most the sum of its products' magnitudes,
  // 32 x 2^24 = 2^29.
  function automatic logic [61:0] add3(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    logic [29:0] carry;
    carry = a[29:0] & b[29:0] | a[29:0] & c[29:0] | b[29:0] & c[29:0];
    return {a ^ b ^ c, carry, 1'b0};
  endfunction

endmodule
