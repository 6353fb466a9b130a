// Line buffer and readout. Each column of the line buffer takes its column's read word when it
// is empty or its beat leaves in the same cycle. A line leaves as {word 1, word 0} and then
// {word 3, word 2}, and it is freed in the ring when its second beat is taken.
module mtc_rdout
  import mtc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [3:0]              col_valid,
  input  logic [3:0][WORD_W-1:0]  col_word,
  output logic [3:0]              col_take,
  output logic                    line_done,

  output logic                    rd_valid,
  input  logic                    rd_ready,
  output logic [2*WORD_W-1:0]     rd_data
);

  logic [3:0][WORD_W-1:0] line;
  logic [3:0]             line_valid;
  logic                   half;
  logic                   high_beat;
  logic                   half_ready;
  logic                   out_free;
  logic                   out_load;
  logic [3:0]             leaving;

  assign half_ready = half ? (line_valid[2] & line_valid[3]) : (line_valid[0] & line_valid[1]);
  assign out_free = ~rd_valid | rd_ready;
  assign out_load = out_free & half_ready;
  assign leaving = out_load ? (half ? 4'b1100 : 4'b0011) : 4'b0000;
  assign col_take = col_valid & (~line_valid | leaving);
  assign line_done = rd_valid & rd_ready & high_beat;

  // line buffer
  for (genvar c = 0; c < 4; c++) begin : g_col
    logic              gclk;
    logic [WORD_W-1:0] word;

    mtc_clock_gate u_gate (
      .clk    (clk),
      .en     (col_take[c]),
      .test_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= col_word[c];
    end

    assign line[c] = word;
  end

  // beat register
  logic out_gclk;

  mtc_clock_gate u_out_gate (
    .clk    (clk),
    .en     (out_load),
    .test_en(scan_en),
    .gclk   (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    rd_data <= half ? {line[3], line[2]} : {line[1], line[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
      half <= 1'b0;
      high_beat <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      line_valid <= col_take | (line_valid & ~leaving);
      if (out_load) begin
        half <= ~half;
        high_beat <= half;
      end
      rd_valid <= out_load | (rd_valid & ~rd_ready);
    end
  end

endmodule
