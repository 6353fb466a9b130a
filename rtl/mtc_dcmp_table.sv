// Last-address table of the compressor, one half of 64 rows for each subchannel
module mtc_dcmp_table (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic clear,
  input  logic [1:0][5:0] read_index,
  output logic [1:0] read_valid,
  output logic [1:0][63:0] read_ts,
  output logic [1:0][17:0] read_row,
  output logic [1:0][15:0] read_tag,
  input  logic [1:0] write_en,
  input  logic [1:0][5:0] write_index,
  input  logic [1:0][63:0] write_ts,
  input  logic [1:0][17:0] write_row,
  input  logic [1:0][15:0] write_tag
);

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [63:0] load;
    logic [63:0] valid;
    logic [97:0] entry [64];

    always_comb begin
      load = '0;
      load[write_index[half]] = write_en[half];
    end

    // valid bits, cleared all at once
    always_ff @(posedge clk) begin
      if (rst) valid <= '0;
      else if (clear) valid <= load;
      else valid <= valid | load;
    end

    // entries, one clock gate a row
    for (genvar row = 0; row < 64; row++) begin : g_row
      logic row_clk;
      logic [97:0] data;

      mtc_clock_gate u_gate (
        .clk(clk),
        .en(load[row]),
        .test_en(scan_en),
        .gclk(row_clk)
      );

      always_ff @(posedge row_clk) begin
        data <= {write_ts[half], write_row[half], write_tag[half]};
      end

      assign entry[row] = data;
    end

    assign read_valid[half] = valid[read_index[half]];
    assign {read_ts[half], read_row[half], read_tag[half]} = entry[read_index[half]];
  end

endmodule
