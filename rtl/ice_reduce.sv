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
  input  logic [2*BAYS-1:0]          tile_done,

  // reduced value, three cycles after the tiles
  output logic                       out_valid,
  output logic                       out_max,
  output logic [4:0]                 out_tag,
  output logic [63:0]                out_value,

  // command completion, one cycle after the tiles
  output logic                       done
);

  // Take control from a tile next to the centre. The tiles run in lockstep.
  localparam int CONTROL_TILE = BAYS / 2 - 1;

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
      done <= 1'b0;
    end else begin
      bay_valid <= part_valid[CONTROL_TILE];
      done <= tile_done[CONTROL_TILE];
    end
  end

  always_ff @(posedge clk) begin
    bay_max <= part_max[CONTROL_TILE];
    bay_tag <= part_tag[CONTROL_TILE];
    for (int b = 0; b < BAYS; b++) begin
      if (part_max[CONTROL_TILE]) begin
        bay_value[b][31:0] <= part_data[b][31:0] > part_data[b + BAYS][31:0] ? part_data[b][31:0] : part_data[b + BAYS][31:0];
        bay_value[b][63:32] <= part_data[b][63:32];
      end else begin
        bay_value[b][31:0] <= part_data[b][31:0] + part_data[b + BAYS][31:0];
        bay_value[b][63:32] <= part_data[b][63:32] + part_data[b + BAYS][63:32];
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
        pair_value[p][31:0] <= bay_value[2*p][31:0] > bay_value[2*p+1][31:0] ? bay_value[2*p][31:0] : bay_value[2*p+1][31:0];
        pair_value[p][63:32] <= bay_value[2*p][63:32];
      end else begin
        pair_value[p][31:0] <= bay_value[2*p][31:0] + bay_value[2*p+1][31:0];
        pair_value[p][63:32] <= bay_value[2*p][63:32] + bay_value[2*p+1][63:32];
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
      out_value[31:0] <= maximum3(pair_value[0][31:0], pair_value[1][31:0], pair_value[2][31:0]);
      out_value[63:32] <= pair_value[0][63:32];
    end else begin
      out_value[31:0] <= pair_value[0][31:0] + pair_value[1][31:0] + pair_value[2][31:0];
      out_value[63:32] <= pair_value[0][63:32] + pair_value[1][63:32] + pair_value[2][63:32];
    end
  end

  function automatic logic [31:0] maximum3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic a_over_b;
    logic a_over_c;
    logic b_over_c;
    a_over_b = a >= b;
    a_over_c = a >= c;
    b_over_c = b >= c;
    if (a_over_b && a_over_c) begin
      return a;
    end else if (!a_over_b && b_over_c) begin
      return b;
    end
    return c;
  endfunction

endmodule
