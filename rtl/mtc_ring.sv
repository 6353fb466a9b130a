// Ring of 16 SRAMs in four column groups, where word w of line L goes to column w, bank L mod 4
// and row L / 4. Every macro input comes from a falling-edge register next to its column group,
// and the macro acts on the next rising edge. The falling-edge registers copy a rising-edge stage
// without logic, so the stage works out each macro's access one cycle ahead from the next values
// of the pointers. Each column reads the lines in order with one read in flight, waits a cycle
// when the writer may use the same macro, and reads again when the line buffer had no room for
// the word.
module mtc_ring
  import mtc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     in_valid,
  input  logic [WORD_W-1:0]        in_word,
  input  logic                     pop_any,
  input  logic                     head_any,
  output logic                     stall,
  output logic                     null_next,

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
  logic [9:0]  write_line;
  logic [1:0]  write_col;
  logic        flushing;
  logic [6:0]  idle_count;
  logic        write;
  logic        line_written;
  logic [9:0]  line_next;
  logic [1:0]  col_next;
  logic        flushing_next;
  logic        write_next;

  assign write = in_valid | (flushing & ~in_valid);
  assign line_written = write & (write_col == 2'd3);
  assign line_next = write_line + 10'(line_written);
  assign col_next = write_col + 2'(write);

  // A merge word that arrives during a flush cancels it, since the line got a word.
  always_comb begin
    if (flushing) begin
      flushing_next = ~in_valid & (write_col != 2'd3);
    end else begin
      flushing_next = (idle_count == 7'(FLUSH_IDLE - 1)) & ~write & (write_col != 2'd0);
    end
  end

  // The merge register holds zeros when it has no word, so a null word only needs its offset,
  // which the merge writes when it gets null_next and does not pop.
  assign null_next = flushing_next;

  // The pop comes too late to reach the column groups, so the stage writes whenever the merge
  // may pop. A write without a pop puts zeros into the slot that the next word overwrites, and
  // the stall keeps that slot free.
  assign write_next = flushing_next | (head_any & ~stall);

  // read side
  logic [3:0][9:0] read_line;
  logic [3:0][9:0] read_next;
  logic [3:0][1:0] ahead_next;
  logic [3:0][1:0] read_ahead;
  logic [3:0][1:0] read_bank;
  logic [3:0]      read_start;
  logic [3:0]      read_stage;
  logic [10:0]     fill_next;

  assign fill_next = fill + 11'(line_written) - 11'(line_done);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic readable;
      logic conflict;
      read_next[c] = read_line[c] + 10'(col_take[c]);
      ahead_next[c] = read_ahead[c] + 2'(col_take[c]) - 2'(line_done);
      readable = 11'(ahead_next[c]) < fill_next;
      conflict = write_next & (col_next == 2'(c)) & (line_next[1:0] == read_next[c][1:0]);
      read_start[c] = readable & ~read_stage[c] & ~conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= '0;
      col_valid <= '0;
    end else begin
      read_stage <= read_start;
      col_valid <= read_stage;
    end
    for (int c = 0; c < 4; c++) begin
      read_bank[c] <= read_line[c][1:0];
    end
  end

  // column groups
  for (genvar c = 0; c < 4; c++) begin : g_col
    logic [WORD_W-1:0]      wdata;
    logic [3:0][WORD_W-1:0] rdata;

    always_ff @(negedge clk) begin
      wdata <= in_word;
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic       write_here;
      logic       read_here;
      logic       stage_ce;
      logic       stage_we;
      logic [7:0] stage_addr;
      logic       ce;
      logic       we;
      logic [7:0] addr;

      assign write_here = write_next & (col_next == 2'(c)) & (line_next[1:0] == 2'(b));
      assign read_here = read_start[c] & (read_next[c][1:0] == 2'(b));

      always_ff @(posedge clk) begin
        if (rst) begin
          stage_ce <= 1'b0;
          stage_we <= 1'b0;
        end else begin
          stage_ce <= write_here | read_here;
          stage_we <= write_here;
        end
        stage_addr <= write_here ? line_next[9:2] : read_next[c][9:2];
      end

      always_ff @(negedge clk) begin
        ce <= stage_ce;
        we <= stage_we;
        addr <= stage_addr;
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
      write_line <= line_next;
      fill <= fill_next;
      flushing <= flushing_next;
      idle_count <= (write | (write_col == 2'd0)) ? '0 : idle_count + 1'b1;

      // The pop of this cycle lands next cycle, so the stall looks one word ahead.
      stall <= flushing_next | (fill_next == 11'(LINES)) |
               ((fill_next == 11'(LINES - 1)) & (col_next == 2'd3) & pop_any);

      read_line <= read_next;
      read_ahead <= ahead_next;
    end
  end

  assign full = fill[10];

endmodule
