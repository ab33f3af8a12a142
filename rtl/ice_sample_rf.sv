// Sample register file

module ice_sample_rf #(
  parameter int READ_PORTS = 4
) (
  input  logic                        clk,
  input  logic                        scan_en,

  // group writes, bit 4 * bank + group
  input  logic [7:0]                  write_group,
  input  logic [143:0]                write_data,

  // entry reads, index 32 * bank + entry
  input  logic [READ_PORTS-1:0]       read_enable,
  input  logic [READ_PORTS-1:0][5:0]  read_index,
  output logic [READ_PORTS-1:0][17:0] read_data,

  // stored-vector word reads
  input  logic                        word_enable,
  input  logic                        word_bank,
  input  logic [3:0]                  word_index,
  output logic [63:0]                 word_data
);

  logic [63:0][17:0] entries;
  logic [1:0][575:0] bank_bits;
  logic [17:0]       word_select;

  // storage, one clock gate for each group of eight entries
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic              group_clk;
    logic [7:0][17:0]  group_entries;

    ice_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_group[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_entries <= write_data;
    end

    assign entries[8 * g +: 8] = group_entries;
  end

  // read entries through one-hot selects
  for (genvar p = 0; p < READ_PORTS; p++) begin : g_read
    logic [63:0] select;

    always_ff @(posedge clk) begin
      select <= read_enable[p] ? 64'(1) << read_index[p] : '0;
    end

    always_comb begin
      read_data[p] = '0;
      for (int e = 0; e < 64; e++) begin
        read_data[p] = read_data[p] | (entries[e] & {18{select[e]}});
      end
    end
  end

  // read stored-vector words
  assign bank_bits[0] = entries[31:0];
  assign bank_bits[1] = entries[63:32];

  always_ff @(posedge clk) begin
    word_select <= word_enable ? 18'(1) << (9 * word_bank + word_index) : '0;
  end

  always_comb begin
    word_data = '0;
    for (int b = 0; b < 2; b++) begin
      for (int m = 0; m < 9; m++) begin
        word_data = word_data | (bank_bits[b][64 * m +: 64] & {64{word_select[9 * b + m]}});
      end
    end
  end

endmodule
