// Ring of 16 SRAMs in four column groups, where word w of line L goes to column w, bank L mod 4
// and row L / 4. Every macro input comes from a falling-edge register next to its SRAMs, which
// copies without logic a rising-edge stage that works out each macro's access one cycle ahead.
// The write side stages a word in the cycle after the merge's pick, and the stall looks ahead
// by that cycle. Each column reads the lines in order with one read in flight, and reads again
// when the line buffer had no room. A read never waits for the writer: a write that meets a read
// of the same macro goes in the next cycle, when the column cannot start a read.
module mtc_ring
  import mtc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     take,
  input  logic [3:0][WORD_W-1:0]   in_word,
  output logic                     stall,
  output logic [3:0]               col_load,

  output logic [3:0]               col_coming,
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
  // in_valid marks the word in the merge's output register. The ring keeps its own copy of
  // that register, next to the pointer logic.
  logic        in_valid;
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

  // A word is staged in the cycle after its pop, together with the load of its column's merge
  // register. Without a word during a flush, that register takes a null word.
  assign write_next = flushing_next | take;

  for (genvar c = 0; c < 4; c++) begin : g_load
    assign col_load[c] = write_next & (col_next == 2'(c));
  end

  // read side
  // The readout's take arrives late, so each column works out its read start and bank for both
  // outcomes and the take picks one. A column has at most three lines ahead, so the readable
  // test needs only whether the next fill exceeds 0 to 3, which comes from the fill register
  // and this cycle's change without the adder.
  logic [3:0][9:0] read_line;
  // read_line_after is always read_line + 1, kept in a register so that col_take, which comes
  // from the readout stage at the pins, only selects the next read line.
  logic [3:0][9:0] read_line_after;
  logic [3:0][9:0] read_next;
  logic [3:0][1:0] ahead_next;
  logic [3:0][1:0] read_ahead;
  logic [3:0][1:0] read_bank;
  logic [3:0]      read_start;
  logic [3:0][3:0] read_here;
  logic [3:0][3:0] here_stay;
  logic [3:0][3:0] here_step;
  logic [3:0]      read_stage;
  logic [10:0]     fill_next;
  logic [10:0]     fill_more;
  logic [10:0]     fill_less;
  logic [5:0]      fill_over;
  logic            fill_up;
  logic            fill_down;

  // line_done comes from the readout stage at the pins, so the sums are formed from the
  // register alone and line_done only selects among them.
  assign fill_more = fill + 11'd1;
  assign fill_less = fill - 11'd1;
  assign fill_up = line_written & ~line_done;
  assign fill_down = line_done & ~line_written;
  assign fill_next = fill_up ? fill_more : fill_down ? fill_less : fill;

  // fill_over[j]: the fill is at least j. next_above[a]: the fill after this cycle's write
  // exceeds a. A freed line lowers the fill and every column's lines ahead alike, so the read
  // start is decided without line_done, which comes late from the readout stage at the pins.
  // A column has read the line that is freed, so its lines ahead are at least 1 then.
  logic [3:0] next_above;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      fill_over[j] = fill >= 11'(j);
    end
    for (int a = 0; a < 4; a++) begin
      next_above[a] = line_written ? fill_over[a] : fill_over[a + 1];
    end
  end

  // col_take also comes from the stage, so each column works out its read start and bank for
  // both outcomes and the take only selects.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [1:0] ahead_stay;
      logic [1:0] ahead_step;
      logic [1:0] bank_stay;
      logic [1:0] bank_step;
      logic       start_stay;
      logic       start_step;
      ahead_stay = read_ahead[c] - 2'(line_done);
      ahead_step = read_ahead[c] + 2'd1 - 2'(line_done);
      bank_stay = read_line[c][1:0];
      bank_step = read_line[c][1:0] + 2'd1;
      start_stay = next_above[read_ahead[c]] & ~read_stage[c];
      start_step = next_above[read_ahead[c] + 2'd1] & ~read_stage[c];
      read_next[c] = col_take[c] ? read_line_after[c] : read_line[c];
      ahead_next[c] = col_take[c] ? ahead_step : ahead_stay;
      read_start[c] = col_take[c] ? start_step : start_stay;
      for (int b = 0; b < 4; b++) begin
        here_stay[c][b] = start_stay & (bank_stay == 2'(b));
        here_step[c][b] = start_step & (bank_step == 2'(b));
        read_here[c][b] = col_take[c] ? here_step[c][b] : here_stay[c][b];
      end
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
  // Banks 0 and 1 face one pin channel and banks 2 and 3 the other, and each pair has its own
  // falling-edge copy of the word.
  for (genvar c = 0; c < 4; c++) begin : g_col
    logic [1:0][WORD_W-1:0] wdata;
    logic [3:0][WORD_W-1:0] rdata;

    for (genvar p = 0; p < 2; p++) begin : g_pair
      logic [WORD_W-1:0] word;

      always_ff @(negedge clk) begin
        word <= in_word[c];
      end

      assign wdata[p] = word;
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic       write_here;
      logic       write_late;
      logic [7:0] write_addr;
      logic       stage_ce;
      logic       stage_we;
      logic [7:0] stage_addr;
      logic       ce;
      logic       we;
      logic [7:0] addr;

      // A write put off by a read goes in the next cycle, when write_line holds the line it was
      // staged for. The merge reloads a column's word at most every fourth cycle, so the word
      // is still there.
      assign write_here = col_load[c] & (line_next[1:0] == 2'(b));
      assign write_addr = write_late ? write_line[9:2] : line_next[9:2];

      // col_take arrives late, so both read outcomes are formed and it picks one at the end.
      always_ff @(posedge clk) begin
        if (rst) begin
          stage_ce <= 1'b0;
          stage_we <= 1'b0;
          write_late <= 1'b0;
        end else begin
          stage_ce <= write_here | write_late | read_here[c][b];
          stage_we <= col_take[c] ? (write_here & ~here_step[c][b]) | write_late :
                                    (write_here & ~here_stay[c][b]) | write_late;
          write_late <= write_here & read_here[c][b];
        end
        stage_addr <= col_take[c] ? (here_step[c][b] ? read_line_after[c][9:2] : write_addr) :
                                    (here_stay[c][b] ? read_line[c][9:2] : write_addr);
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
        .wdata(wdata[b / 2]),
        .rdata(rdata[b])
      );
    end

    assign col_word[c] = rdata[read_bank[c]];
  end

  // stall
  // A pop reaches the pointers two cycles after its pick, so the stall for the next pick
  // predicts the flush state and the free word slots one cycle on. The pop of this cycle is
  // only known next cycle, when it comes back as take and closes the last slot.
  logic       stall_now;
  logic       stall_take;
  logic       flush_ahead;
  logic       no_room;
  logic       one_slot;
  logic [6:0] idle_next;
  logic [2:0] slots_used;

  assign idle_next = (write | (write_col == 2'd0)) ? '0 : idle_count + 1'b1;

  always_comb begin
    if (flushing_next) begin
      flush_ahead = ~take & (col_next != 2'd3);
    end else begin
      flush_ahead = (idle_next == 7'(FLUSH_IDLE - 1)) & ~write_next & (col_next != 2'd0);
    end
  end

  // The fill compares go by the register and this cycle's change, not through the adder.
  logic next_full;
  logic next_last;

  assign next_full = (fill == 11'(LINES)) ? ~fill_down : ((fill == 11'(LINES - 1)) & fill_up);
  assign next_last = (fill == 11'(LINES - 1)) ? ~(fill_up | fill_down) :
                     (fill == 11'(LINES)) ? fill_down : ((fill == 11'(LINES - 2)) & fill_up);
  assign slots_used = 3'(col_next) + 3'(write_next);
  assign no_room = next_full | (next_last & (slots_used == 3'd4));
  assign one_slot = next_last & (slots_used == 3'd3);
  assign stall = stall_now | (stall_take & take);

  // pointers and fill
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      write_line <= '0;
      write_col <= '0;
      fill <= '0;
      flushing <= 1'b0;
      idle_count <= '0;
      stall_now <= 1'b0;
      stall_take <= 1'b0;
      read_line <= '0;
      read_line_after <= {4{10'd1}};
      read_ahead <= '0;
    end else begin
      in_valid <= take;
      write_col <= col_next;
      write_line <= line_next;
      fill <= fill_next;
      flushing <= flushing_next;
      idle_count <= idle_next;

      stall_now <= flush_ahead | no_room;
      stall_take <= one_slot;

      read_line <= read_next;
      for (int c = 0; c < 4; c++) begin
        read_line_after[c] <= col_take[c] ? read_line_after[c] + 10'd1 : read_line_after[c];
      end
      read_ahead <= ahead_next;
    end
  end

  assign col_coming = read_stage;
  assign full = fill[10];

endmodule
