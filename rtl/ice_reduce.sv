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
  output logic [63:0]                out_value
);

  // Take control from a tile next to the centre. The tiles run in lockstep.
  localparam int CONTROL_TILE = BAYS / 2 - 1;

  // Reduce peaks and vector words by OR over their low bits instead of by
  // maximum. The OR has the bit length of the maximum, which is all that the
  // exponent needs, and the vector words are the same in every tile.
  localparam int PEAK_BITS = 46;

  logic                   bay_valid;
  logic                   bay_max;
  logic [4:0]             bay_tag;
  logic [BAYS-1:0][63:0]  bay_value;

  logic                   pair_valid;
  logic                   pair_max;
  logic [4:0]             pair_tag;
  logic [2:0][63:0]       pair_value;

  // combine north and south in each bay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bay_valid <= 1'b0;
    end else begin
      bay_valid <= part_valid[CONTROL_TILE];
    end
  end

  always_ff @(posedge clk) begin
    bay_max <= part_max[CONTROL_TILE];
    bay_tag <= part_tag[CONTROL_TILE];
    for (int b = 0; b < BAYS; b++) begin
      if (part_max[CONTROL_TILE]) begin
        bay_value[b][PEAK_BITS-1:0] <= part_data[b][PEAK_BITS-1:0] | part_data[b + BAYS][PEAK_BITS-1:0];
        bay_value[b][63:PEAK_BITS] <= part_data[b][63:PEAK_BITS];
      end else begin
        bay_value[b][31:0] <= add2(part_data[b][30:0], part_data[b + BAYS][30:0]);
        bay_value[b][63:32] <= add2(part_data[b][62:32], part_data[b + BAYS][62:32]);
      end
    end
  end

  // combine bays in pairs at the centre
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= bay_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_max <= bay_max;
    pair_tag <= bay_tag;
    for (int p = 0; p < 3; p++) begin
      if (bay_max) begin
        pair_value[p][PEAK_BITS-1:0] <= bay_value[2*p][PEAK_BITS-1:0] | bay_value[2*p+1][PEAK_BITS-1:0];
        pair_value[p][63:PEAK_BITS] <= bay_value[2*p][63:PEAK_BITS];
      end else begin
        pair_value[p][31:0] <= add2(bay_value[2*p][30:0], bay_value[2*p+1][30:0]);
        pair_value[p][63:32] <= add2(bay_value[2*p][62:32], bay_value[2*p+1][62:32]);
      end
    end
  end

  // combine the three pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_max <= pair_max;
    out_tag <= pair_tag;
    if (pair_max) begin
      out_value[PEAK_BITS-1:0] <= pair_value[0][PEAK_BITS-1:0] | pair_value[1][PEAK_BITS-1:0] | pair_value[2][PEAK_BITS-1:0];
      out_value[63:PEAK_BITS] <= pair_value[0][63:PEAK_BITS];
    end else begin
      out_value[31:0] <= add3(pair_value[0][30:0], pair_value[1][30:0], pair_value[2][30:0]);
      out_value[63:32] <= add3(pair_value[0][62:32], pair_value[1][62:32], pair_value[2][62:32]);
    end
  end

  // Add in 31 bits and extend the sign. A part of a row sum, or of any share
  // of it, is at most the sum of its products' magnitudes, 32 x 2^24 = 2^29.
  function automatic logic [31:0] add2(input logic [30:0] a, input logic [30:0] b);
    logic [30:0] sum;
    sum = a + b;
    return {sum[30], sum};
  endfunction

  function automatic logic [31:0] add3(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    logic [30:0] sum;
    sum = a + b + c;
    return {sum[30], sum};
  endfunction

endmodule
