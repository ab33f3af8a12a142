// Report packer

module ice_report
  import ice_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // divider results and the fields of the subband, held until taken
  input  logic                        result_done,
  output logic                        result_take,
  input  logic [31:0]                 eigenvalue,
  input  logic [31:0]                 noise_floor,
  input  logic [31:0]                 trace,
  input  logic [2:0]                  subband,
  input  logic                        no_prb,
  input  logic                        no_history,
  input  logic [4:0]                  exponent,
  input  logic [3:0]                  iterations,
  input  logic [15:0]                 error_count,
  input  logic [15:0]                 slot_number,

  // normalizer results of an iterated subband, held until taken
  input  logic [RECEIVERS-1:0][19:0]  eigenvector,
  input  logic [7:0]                  sh10,
  input  logic                        fallback,
  output logic                        vector_take,

  // report stream
  output logic                        rpt_valid,
  input  logic                        rpt_ready,
  output logic [63:0]                 rpt_data,
  output logic                        rpt_last
);

  localparam int BEATS = 14;

  // copy of one subband's results
  logic                        done_seen;
  logic                        capture;
  logic                        packing;
  logic [3:0]                  beat;
  logic [31:0]                 held_eigenvalue;
  logic [31:0]                 held_noise_floor;
  logic [31:0]                 held_trace;
  logic [2:0]                  held_subband;
  logic                        held_no_prb;
  logic                        held_no_history;
  logic [4:0]                  held_exponent;
  logic [3:0]                  held_iterations;
  logic [15:0]                 held_error_count;
  logic [15:0]                 held_slot_number;
  logic [RECEIVERS-1:0][19:0]  held_eigenvector;
  logic [7:0]                  held_sh10;
  logic                        held_fallback;
  logic                        iterated;
  logic [63:0]                 word;

  // skid buffer
  logic [63:0]                 skid_data;
  logic                        skid_last;
  logic                        skid_valid;
  logic                        push;
  logic                        advance;

  // Copy the results into the east end, one cycle after the divider offers
  // them, and hand them back at once. The sources sit at the centre, so
  // neither the word selection nor the release runs across the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
      result_take <= 1'b0;
      vector_take <= 1'b0;
    end else begin
      done_seen <= result_done && !result_take;
      result_take <= capture;
      vector_take <= capture && !no_history;
    end
  end

  assign capture = done_seen && !packing && !result_take;

  always_ff @(posedge clk) begin
    if (capture) begin
      held_eigenvalue <= eigenvalue;
      held_noise_floor <= noise_floor;
      held_trace <= trace;
      held_subband <= subband;
      held_no_prb <= no_prb;
      held_no_history <= no_history;
      held_exponent <= exponent;
      held_iterations <= iterations;
      held_error_count <= error_count;
      held_slot_number <= slot_number;
      held_eigenvector <= eigenvector;
      held_sh10 <= sh10;
      held_fallback <= fallback;
    end
  end

  assign iterated = !held_no_history;

  // pick the fields of the next beat
  always_comb begin
    word = '0;
    case (beat)
      4'd0: begin
        word[2:0] = held_subband;
        word[3] = held_no_prb;
        word[4] = held_no_history;
        word[5] = iterated && held_fallback;
        word[10:6] = held_exponent;
        word[14:11] = held_iterations;
        word[31:16] = held_error_count;
        word[47:32] = held_slot_number;
      end
      4'd1: begin
        word[31:0] = held_eigenvalue;
        word[63:32] = held_trace;
      end
      4'd2: begin
        word[31:0] = held_noise_floor;
        word[39:32] = iterated ? held_sh10 : 8'd0;
      end
      default: begin
        for (int b = 3; b < BEATS; b++) begin
          for (int q = 0; q < 3; q++) begin
            if (3 * (b - 3) + q < RECEIVERS && beat == 4'(b) && iterated) begin
              word[20*q +: 20] = held_eigenvector[3 * (b - 3) + q];
            end
          end
        end
      end
    endcase
  end

  // step through the beats of one report while the skid register is free
  assign push = packing && !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packing <= 1'b0;
      beat <= 4'd0;
    end else if (capture) begin
      packing <= 1'b1;
      beat <= 4'd0;
    end else if (push) begin
      beat <= beat + 4'd1;
      if (beat == 4'(BEATS - 1)) begin
        packing <= 1'b0;
      end
    end
  end

  // Drive the port from registers with a skid register behind them, so that
  // rpt_ready reaches only the output registers and the skid flag. Every
  // beat is also written into the skid register, which is read only after a
  // stall.
  assign advance = !rpt_valid || rpt_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data <= word;
      skid_last <= beat == 4'(BEATS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      rpt_valid <= push || skid_valid;
      rpt_last <= skid_valid ? skid_last : push && beat == 4'(BEATS - 1);
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rpt_data <= skid_valid ? skid_data : word;
    end
  end

endmodule
