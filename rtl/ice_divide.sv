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

  localparam int STEPS = 16;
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
  logic [3:0]   count;
  logic [31:0]  dividend;
  logic [23:0]  remainder;
  logic [23:0]  divisor;
  logic [25:0]  triple;
  logic [25:0]  widened;
  // A difference that is not negative is below the divisor, so its bits 25:24 are zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0]  less_one;
  logic [26:0]  less_two;
  logic [26:0]  less_three;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   digit;
  logic [23:0]  remainder_next;
  logic [24:0]  twice;
  logic         round_up;
  logic [32:0]  rounded;
  // The trace is below 2^31, so bit 32 of the difference is a copy of its sign.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]  excess;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]  excess_low;
  logic         excess_negative;
  logic         noise_load;
  logic         eigen_skip;
  logic         eigen_saturates;

  // two quotient bits a cycle
  always_comb begin
    widened = {remainder, dividend[31:30]};
    less_one = {1'b0, widened} - {3'b0, divisor};
    less_two = {1'b0, widened} - {2'b0, divisor, 1'b0};
    less_three = {1'b0, widened} - {1'b0, triple};
    if (!less_three[26]) begin
      digit = 2'd3;
      remainder_next = less_three[23:0];
    end else if (!less_two[26]) begin
      digit = 2'd2;
      remainder_next = less_two[23:0];
    end else if (!less_one[26]) begin
      digit = 2'd1;
      remainder_next = less_one[23:0];
    end else begin
      digit = 2'd0;
      remainder_next = widened[23:0];
    end
  end

  // round the quotient half to even
  always_comb begin
    twice = {remainder, 1'b0};
    round_up = twice > {1'b0, divisor} || (twice == {1'b0, divisor} && dividend[0]);
    rounded = {1'b0, dividend} + 33'(round_up);
    excess = $signed({{2{trace_out[31]}}, trace_out}) - $signed({2'b0, eigenvalue});
  end

  // The quotient of a non-saturating eigenvalue fits 32 bits, so the top 16
  // numerator bits start as the remainder.
  assign eigen_skip = !active || numerator[47] || numerator == 48'd0 || denominator == 24'd0;
  assign eigen_saturates = {8'd0, numerator[47:32]} >= denominator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= eigen_skip || eigen_saturates ? NOISE_SETUP : EIGEN;
          end
        end
        EIGEN: begin
          if (count == 4'd0) begin
            state <= EIGEN_ROUND;
          end
        end
        EIGEN_ROUND: begin
          state <= NOISE_SETUP;
        end
        NOISE_SETUP: begin
          state <= NOISE;
        end

        // Take the difference from its register in the first cycle, and
        // leave when the trace does not exceed the eigenvalue.
        NOISE: begin
          if (noise_load) begin
            if (excess_negative || excess_low == 32'd0) begin
              state <= DONE;
            end
          end else if (count == 4'd0) begin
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

  // Register the difference of trace and eigenvalue on its own, a cycle
  // before the noise division loads it.
  always_ff @(posedge clk) begin
    excess_low <= excess[31:0];
    excess_negative <= excess[33];
    noise_load <= state == NOISE_SETUP;
  end

  // run the datapath
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        count <= 4'(STEPS - 1);
        dividend <= numerator[31:0];
        remainder <= {8'd0, numerator[47:32]};
        divisor <= denominator;
        triple <= 26'(denominator) + {1'b0, denominator, 1'b0};
        eigenvalue <= !eigen_skip && eigen_saturates ? 32'hffffffff : 32'd0;
        noise_floor <= 32'd0;
        trace_out <= active ? trace : 32'd0;
        meta_out <= meta_in;
      end
      EIGEN: begin
        count <= count - 4'd1;
        dividend <= {dividend[29:0], digit};
        remainder <= remainder_next;
      end
      NOISE: begin
        if (noise_load) begin
          dividend <= excess_low;
        end else begin
          count <= count - 4'd1;
          dividend <= {dividend[29:0], digit};
          remainder <= remainder_next;
        end
      end
      EIGEN_ROUND: begin
        eigenvalue <= rounded[32] ? 32'hffffffff : rounded[31:0];
      end
      NOISE_SETUP: begin
        count <= 4'(STEPS - 1);
        remainder <= 24'd0;
        divisor <= NOISE_DIVISOR;
        triple <= 26'(3 * NOISE_DIVISOR);
      end
      NOISE_ROUND: begin
        noise_floor <= rounded[31:0];
      end
      default: begin
      end
    endcase
  end

endmodule
