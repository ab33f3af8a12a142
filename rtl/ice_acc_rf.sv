// Accumulator register file

module ice_acc_rf #(
  parameter int READ_PORTS = 2
) (
  input  logic                        clk,
  input  logic                        scan_en,

  // writes: even entries from port 0, odd entries from port 1
  input  logic [43:0]                 write_select,
  input  logic [1:0][47:0]            write_data,

  // reads
  input  logic [READ_PORTS-1:0]       read_enable,
  input  logic [READ_PORTS-1:0][5:0]  read_index,
  output logic [READ_PORTS-1:0][47:0] read_data
);

  logic [43:0][47:0] entries;

  // storage, one clock gate for each entry
  for (genvar e = 0; e < 44; e++) begin : g_entry
    logic        entry_clk;
    logic [47:0] value;

    ice_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data[e % 2];
    end

    assign entries[e] = value;
  end

  // read through one-hot selects
  for (genvar p = 0; p < READ_PORTS; p++) begin : g_read
    logic [43:0] select;

    always_ff @(posedge clk) begin
      select <= read_enable[p] ? 44'(1) << read_index[p] : '0;
    end

    always_comb begin
      read_data[p] = '0;
      for (int e = 0; e < 44; e++) begin
        read_data[p] = read_data[p] | (entries[e] & {48{select[e]}});
      end
    end
  end

endmodule
