// Complex multiply-accumulate lane

module ice_cmac (
  input  logic        clk,

  // operand selection, in the cycle of the file reads
  input  logic        power,
  input  logic        conj_a,
  input  logic        conj_b,
  input  logic [17:0] sample_a,
  input  logic [17:0] sample_b,
  input  logic [47:0] acc_read,

  // accumulation, two cycles after the products leave the first stage, with a
  // copy of each select for every half of a part
  input  logic [3:0]  add_acc,
  input  logic [3:0]  add_sum,

  output logic [47:0] acc_q,
  output logic [53:0] sum_q
);

  localparam int W = 27;

  typedef struct packed {
    logic [4:0] one;
    logic [4:0] two;
    logic [4:0] neg_re;
    logic [4:0] neg_im;
  } booth_t;

  logic [15:0]      a_re_q;
  logic [15:0]      a_im_q;
  booth_t [1:0]     b_re_q;
  booth_t [1:0]     b_im_q;
  logic [W-1:0]     add_acc_bits;
  logic [W-1:0]     add_sum_bits;
  logic [W-1:0]     add_acc_im_bits;
  logic [W-1:0]     add_sum_im_bits;
  logic [11:0][W-1:0] re_rows;
  logic [11:0][W-1:0] im_rows;
  logic [5:0][W-1:0] re_rows_q;
  logic [5:0][W-1:0] im_rows_q;
  logic [1:0][W-1:0] re_pair_q;
  logic [1:0][W-1:0] im_pair_q;
  logic [W-1:0]     third_re;
  logic [W-1:0]     third_im;
  logic [1:0][W-1:0] re_last;
  logic [1:0][W-1:0] im_last;
  logic [W-1:0]     sum_re;
  logic [W-1:0]     sum_im;

  // radix-4 Booth digits of a 9-bit operand, negated where asked
  function automatic booth_t booth(logic [8:0] b, logic flip_re, logic flip_im);
    logic [10:0] bits;
    booth_t      digits;
    bits = {b[8], b, 1'b0};
    for (int k = 0; k < 5; k++) begin
      digits.one[k] = bits[2 * k + 1] ^ bits[2 * k];
      digits.two[k] = (bits[2 * k + 2] & ~bits[2 * k + 1] & ~bits[2 * k]) |
                      (~bits[2 * k + 2] & bits[2 * k + 1] & bits[2 * k]);
      digits.neg_re[k] = bits[2 * k + 2] ^ flip_re;
      digits.neg_im[k] = bits[2 * k + 2] ^ flip_im;
    end
    return digits;
  endfunction

  // partial product row k of a 16-bit operand
  function automatic logic [W-1:0] partial(logic [15:0] a, logic one, logic two, logic neg,
                                           int k);
    logic [16:0] chosen;
    logic [W-1:0] row;
    chosen = ({17{one}} & {a[15], a}) | ({17{two}} & {a, 1'b0});
    chosen = chosen ^ {17{neg}};
    row = W'($signed(chosen));
    return row << (2 * k);
  endfunction

  // correction row with the +1 of every negated partial product
  function automatic logic [W-1:0] correction(logic [4:0] neg);
    logic [W-1:0] row;
    row = '0;
    for (int k = 0; k < 5; k++) begin
      row[2 * k] = neg[k];
    end
    return row;
  endfunction

  // carry-save adder, sum in [0] and carry in [1]
  function automatic logic [1:0][W-1:0] csa(logic [W-1:0] a, logic [W-1:0] b, logic [W-1:0] c);
    logic [1:0][W-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // twelve rows to six
  function automatic logic [5:0][W-1:0] compress12(logic [11:0][W-1:0] rows);
    logic [7:0][W-1:0] level1;
    logic [5:0][W-1:0] level2;
    for (int n = 0; n < 4; n++) begin
      level1[2 * n +: 2] = csa(rows[3 * n], rows[3 * n + 1], rows[3 * n + 2]);
    end
    level2[1:0] = csa(level1[0], level1[1], level1[2]);
    level2[3:2] = csa(level1[3], level1[4], level1[5]);
    level2[5:4] = level1[7:6];
    return level2;
  endfunction

  // six rows to two
  function automatic logic [1:0][W-1:0] compress6(logic [5:0][W-1:0] rows);
    logic [3:0][W-1:0] level1;
    logic [2:0][W-1:0] level2;
    level1[1:0] = csa(rows[0], rows[1], rows[2]);
    level1[3:2] = csa(rows[3], rows[4], rows[5]);
    level2[1:0] = csa(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];
    return csa(level2[0], level2[1], level2[2]);
  endfunction

  // Select the operands and encode B. Each digit register is doubled, one copy
  // for the real rows and one for the imaginary rows, to halve its load.
  always_ff @(posedge clk) begin
    if (power) begin
      a_re_q <= acc_read[15:0];
      a_im_q <= acc_read[39:24];
    end else begin
      a_re_q <= 16'($signed(sample_a[8:0]));
      a_im_q <= 16'($signed(sample_a[17:9]));
    end
    b_re_q <= {2{booth(sample_b[8:0], 1'b0, conj_a)}};
    b_im_q <= {2{booth(sample_b[17:9], ~(conj_a ^ conj_b), conj_b)}};
  end

  // form the partial products
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      re_rows[k] = partial(a_re_q, b_re_q[0].one[k], b_re_q[0].two[k], b_re_q[0].neg_re[k], k);
      re_rows[5 + k] = partial(a_im_q, b_im_q[0].one[k], b_im_q[0].two[k], b_im_q[0].neg_re[k], k);
      im_rows[k] = partial(a_re_q, b_im_q[1].one[k], b_im_q[1].two[k], b_im_q[1].neg_im[k], k);
      im_rows[5 + k] = partial(a_im_q, b_re_q[1].one[k], b_re_q[1].two[k], b_re_q[1].neg_im[k], k);
    end
    re_rows[10] = correction(b_re_q[0].neg_re);
    re_rows[11] = correction(b_im_q[0].neg_re);
    im_rows[10] = correction(b_im_q[1].neg_im);
    im_rows[11] = correction(b_re_q[1].neg_im);
  end

  // compress them to six rows
  always_ff @(posedge clk) begin
    re_rows_q <= compress12(re_rows);
    im_rows_q <= compress12(im_rows);
  end

  // compress to two rows, read the accumulator beside them
  always_ff @(posedge clk) begin
    re_pair_q <= compress6(re_rows_q);
    im_pair_q <= compress6(im_rows_q);
    acc_q <= acc_read;
  end

  // spread the select copies over the halves of each part
  always_comb begin
    for (int b = 0; b < W; b++) begin
      add_acc_bits[b] = add_acc[b < W / 2 ? 0 : 1];
      add_sum_bits[b] = add_sum[b < W / 2 ? 0 : 1];
      add_acc_im_bits[b] = add_acc[b < W / 2 ? 2 : 3];
      add_sum_im_bits[b] = add_sum[b < W / 2 ? 2 : 3];
    end
  end

  // add the product to the entry or to the row sum
  assign third_re = (add_acc_bits & W'($signed(acc_q[23:0]))) | (add_sum_bits & sum_q[W-1:0]);
  assign third_im = (add_acc_im_bits & W'($signed(acc_q[47:24]))) |
                    (add_sum_im_bits & sum_q[2 * W - 1:W]);
  assign re_last = csa(re_pair_q[0], re_pair_q[1], third_re);
  assign im_last = csa(im_pair_q[0], im_pair_q[1], third_im);
  assign sum_re = re_last[0] + re_last[1];
  assign sum_im = im_last[0] + im_last[1];

  always_ff @(posedge clk) begin
    sum_q <= {sum_im, sum_re};
  end

endmodule
