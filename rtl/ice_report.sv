// Report packer

module ice_report
  import ice_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // divider results and the fields of the subband, held until released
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

  // normalizer results of an iterated subband, held until released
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

  logic        sending;
  logic [3:0]  beat;
  logic        advance;
  logic        load;
  logic        iterated;
  logic [63:0] word;

  // Let rpt_ready enable the output register directly. The handshake
  // needs it in the same cycle.
  assign advance = !rpt_valid || rpt_ready;
  assign load = sending && advance;
  assign iterated = !no_history;

  // Release the sources once the last beat is in the output register. The
  // divider and the normalizer hold them until then.
  assign result_take = load && beat == 4'(BEATS - 1);
  assign vector_take = result_take && iterated;

  // pick the fields of the next beat
  always_comb begin
    word = '0;
    case (beat)
      4'd0: begin
        word[2:0] = subband;
        word[3] = no_prb;
        word[4] = no_history;
        word[5] = iterated && fallback;
        word[10:6] = exponent;
        word[14:11] = iterations;
        word[31:16] = error_count;
        word[47:32] = slot_number;
      end
      4'd1: begin
        word[31:0] = eigenvalue;
        word[63:32] = trace;
      end
      4'd2: begin
        word[31:0] = noise_floor;
        word[39:32] = iterated ? sh10 : 8'd0;
      end
      default: begin
        for (int b = 3; b < BEATS; b++) begin
          for (int q = 0; q < 3; q++) begin
            if (3 * (b - 3) + q < RECEIVERS && beat == 4'(b) && iterated) begin
              word[20*q +: 20] = eigenvector[3 * (b - 3) + q];
            end
          end
        end
      end
    endcase
  end

  // step through the beats of one report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= 4'd0;
    end else if (!sending) begin
      sending <= result_done;
      beat <= 4'd0;
    end else if (advance) begin
      beat <= beat + 4'd1;
      if (beat == 4'(BEATS - 1)) begin
        sending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
    end else if (advance) begin
      rpt_valid <= sending;
      rpt_last <= sending && beat == 4'(BEATS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rpt_data <= word;
    end
  end

endmodule
