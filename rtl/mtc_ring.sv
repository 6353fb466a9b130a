// Ring of 16 SRAMs in four column groups, where word w of line L goes to column w, bank L mod 4
// and row L / 4. Every macro input comes from a falling-edge register next to its column group,
// and the macro acts on the next rising edge. Each column reads the lines in order with one read
// in flight, waits a cycle when the writer uses the same macro, and reads again when the line
// buffer had no room for the word.
module mtc_ring
  import mtc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     in_valid,
  input  logic [WORD_W-1:0]        in_word,
  input  logic                     pop_any,
  output logic                     stall,

  output logic [3:0]               col_valid,
  output logic [3:0][WORD_W-1:0]   col_word,
  input  logic [3:0]               col_take,
  input  logic                     line_done,

  output logic [10:0]              fill,
  output logic                     full
);

  localparam int LINES = 1024;
  localparam int FLUSH_IDLE = 64;

  // write side
  logic [9:0]        write_line;
  logic [1:0]        write_col;
  logic              flushing;
  logic [6:0]        idle_count;
  logic              flush_write;
  logic              write;
  logic [WORD_W-1:0] write_word;

  assign flush_write = flushing & ~in_valid;
  assign write = in_valid | flush_write;

  // The merge register holds zeros when it has no word, so a null word only needs its offset.
  always_comb begin
    write_word = in_word;
    if (flush_write) begin
      write_word[OFFS_HI:OFFS_LO] = OFFS_NULL;
    end
  end

  // read side
  logic [3:0][9:0] read_line;
  logic [3:0][1:0] read_ahead;
  logic [3:0][1:0] read_bank;
  logic [3:0]      read_start;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic readable;
      logic conflict;
      readable = 11'(read_ahead[c]) < fill;
      conflict = write & (write_col == 2'(c)) & (write_line[1:0] == read_line[c][1:0]);
      read_start[c] = ~rst & readable & ~col_valid[c] & ~conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      col_valid <= '0;
    end else begin
      col_valid <= read_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      read_bank[c] <= read_line[c][1:0];
    end
  end

  // column groups
  for (genvar c = 0; c < 4; c++) begin : g_col
    logic [WORD_W-1:0]      wdata;
    logic [3:0][WORD_W-1:0] rdata;

    always_ff @(negedge clk) begin
      wdata <= write_word;
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic       write_here;
      logic       read_here;
      logic       ce;
      logic       we;
      logic [7:0] addr;

      assign write_here = write & (write_col == 2'(c)) & (write_line[1:0] == 2'(b));
      assign read_here = read_start[c] & (read_line[c][1:0] == 2'(b));

      always_ff @(negedge clk) begin
        if (rst) begin
          ce <= 1'b0;
          we <= 1'b0;
        end else begin
          ce <= write_here | read_here;
          we <= write_here;
        end
        addr <= write_here ? write_line[9:2] : read_line[c][9:2];
      end

      mtc_ring_sram u_sram (
        .clk  (clk),
        .ce   (ce),
        .we   (we),
        .addr (addr),
        .wdata(wdata),
        .rdata(rdata[b])
      );
    end

    assign col_word[c] = rdata[read_bank[c]];
  end

  // pointers and fill
  logic        line_written;
  logic [10:0] fill_next;
  logic [1:0]  col_next;
  logic        flushing_next;

  assign line_written = write & (write_col == 2'd3);
  assign fill_next = fill + 11'(line_written) - 11'(line_done);
  assign col_next = write_col + 2'(write);

  // A merge word that arrives during a flush cancels it, since the line got a word.
  always_comb begin
    if (flushing) begin
      flushing_next = ~in_valid & ~(flush_write & (write_col == 2'd3));
    end else begin
      flushing_next = (idle_count == 7'(FLUSH_IDLE - 1)) & ~write & (write_col != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_line <= '0;
      write_col <= '0;
      fill <= '0;
      flushing <= 1'b0;
      idle_count <= '0;
      stall <= 1'b0;
      read_line <= '0;
      read_ahead <= '0;
    end else begin
      write_col <= col_next;
      if (line_written) write_line <= write_line + 1'b1;
      fill <= fill_next;
      flushing <= flushing_next;
      idle_count <= (write | (write_col == 2'd0)) ? '0 : idle_count + 1'b1;

      // The pop of this cycle lands next cycle, so the stall looks one word ahead.
      stall <= flushing_next | (fill_next == 11'(LINES)) |
               ((fill_next == 11'(LINES - 1)) & (col_next == 2'd3) & pop_any);

      for (int c = 0; c < 4; c++) begin
        if (col_take[c]) read_line[c] <= read_line[c] + 1'b1;
        read_ahead[c] <= read_ahead[c] + 2'(col_take[c]) - 2'(line_done);
      end
    end
  end

  assign full = fill[10];

endmodule
