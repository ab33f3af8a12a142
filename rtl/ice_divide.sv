// Eigenvalue and noise-floor divider

module ice_divide #(
  parameter int META_BITS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // subband hand-off
  input  logic                  start,
  input  logic                  active,
  input  logic [47:0]           numerator,
  input  logic [23:0]           denominator,
  input  logic [31:0]           trace,
  input  logic [META_BITS-1:0]  meta_in,
  output logic                  busy,

  // results, held until taken
  output logic                  done,
  input  logic                  accept,
  output logic [31:0]           eigenvalue,
  output logic [31:0]           noise_floor,
  output logic [31:0]           trace_out,
  output logic [META_BITS-1:0]  meta_out
);

  localparam int EIGEN_STEPS = 48;
  localparam int NOISE_STEPS = 32;
  localparam logic [23:0] NOISE_DIVISOR = 24'd31;

  typedef enum logic [2:0] {
    IDLE,
    EIGEN,
    EIGEN_ROUND,
    NOISE_SETUP,
    NOISE,
    NOISE_ROUND,
    DONE
  } state_t;

  state_t       state;
  logic [5:0]   count;
  logic [47:0]  dividend;
  logic [24:0]  remainder;
  logic [23:0]  divisor;
  logic [24:0]  shifted;
  logic         fits;
  logic [25:0]  twice;
  logic         round_up;
  logic [48:0]  rounded;
  logic [33:0]  excess;
  logic         eigen_skip;

  // one quotient bit a cycle
  always_comb begin
    shifted = {remainder[23:0], dividend[47]};
    fits = shifted >= {1'b0, divisor};
    twice = {remainder, 1'b0};
    round_up = twice > {2'b0, divisor} || (twice == {2'b0, divisor} && dividend[0]);
    rounded = {1'b0, dividend} + 49'(round_up);
    excess = $signed({{2{trace_out[31]}}, trace_out}) - $signed({2'b0, eigenvalue});
  end

  assign eigen_skip = !active || numerator[47] || numerator == 48'd0 || denominator == 24'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= eigen_skip ? NOISE_SETUP : EIGEN;
          end
        end
        EIGEN: begin
          if (count == 6'd1) begin
            state <= EIGEN_ROUND;
          end
        end
        EIGEN_ROUND: begin
          state <= NOISE_SETUP;
        end
        NOISE_SETUP: begin
          state <= $signed(excess) > 0 ? NOISE : DONE;
        end
        NOISE: begin
          if (count == 6'd1) begin
            state <= NOISE_ROUND;
          end
        end
        NOISE_ROUND: begin
          state <= DONE;
        end
        DONE: begin
          if (accept) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign done = state == DONE;

  // run the datapath
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        count <= 6'(EIGEN_STEPS);
        dividend <= numerator;
        remainder <= 25'd0;
        divisor <= denominator;
        eigenvalue <= 32'd0;
        noise_floor <= 32'd0;
        trace_out <= active ? trace : 32'd0;
        meta_out <= meta_in;
      end
      EIGEN, NOISE: begin
        count <= count - 6'd1;
        dividend <= {dividend[46:0], fits};
        remainder <= fits ? shifted - {1'b0, divisor} : shifted;
      end
      EIGEN_ROUND: begin
        eigenvalue <= rounded[48:32] != 17'd0 ? 32'hffffffff : rounded[31:0];
      end
      NOISE_SETUP: begin
        count <= 6'(NOISE_STEPS);
        dividend <= {excess[31:0], 16'd0};
        remainder <= 25'd0;
        divisor <= NOISE_DIVISOR;
      end
      NOISE_ROUND: begin
        noise_floor <= rounded[31:0];
      end
      default: begin
      end
    endcase
  end

endmodule
