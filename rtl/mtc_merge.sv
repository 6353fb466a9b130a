// Oldest-head merge. Every channel offers two registered keys, the key it will show if it holds
// and the key that follows a pop, and the merge keeps a register of last cycle's pop. For each
// channel pair we compare the three combinations that can occur (neither, one or the other
// popped) and the registered pop picks the right result, so the pop never feeds a compare. The
// channel whose (key, channel) pair is smallest pops when that pair belongs to a head.
module mtc_merge
  import mtc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic [3:0]                    cand,
  input  logic [3:0]                    key_valid,
  input  logic [3:0][TS_W-1:0]          key_hold,
  input  logic [3:0][TS_W-1:0]          key_pop,
  input  logic [3:0][WORD_W-3:0]        head_word,
  input  logic                          stall,
  input  logic                          null_next,

  output logic [3:0]                    pop,
  output logic                          pop_any,
  output logic                          out_valid,
  output logic [WORD_W-1:0]             out_word
);

  // a < b as a tree of (less, equal) pairs, which maps to fewer levels than a plain compare
  function automatic logic less(logic [TS_W-1:0] a, logic [TS_W-1:0] b);
    logic [TS_W-1:0] lt;
    logic [TS_W-1:0] eq;
    lt = ~a & b;
    eq = ~(a ^ b);
    for (int width = 1; width < TS_W; width = width * 2) begin
      for (int i = 0; i + width < TS_W; i = i + 2 * width) begin
        lt[i] = lt[i + width] | (eq[i + width] & lt[i]);
        eq[i] = eq[i + width] & eq[i];
      end
    end
    return lt[0];
  endfunction

  logic [3:0] popped;

  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= '0;
    end else begin
      popped <= pop;
    end
  end

  // pair order
  // first[c][d] is set when channel c's pair comes before channel d's or d offers nothing.
  // Ties go to the lower channel, so one comparison serves both directions of a pair.
  logic [3:0][3:0] first;

  always_comb begin
    first = '1;
    for (int c = 0; c < 4; c++) begin
      for (int d = c + 1; d < 4; d++) begin
        logic both_held;
        logic c_popped;
        logic d_popped;
        logic d_smaller;
        both_held = less(key_hold[d], key_hold[c]);
        c_popped = less(key_hold[d], key_pop[c]);
        d_popped = less(key_pop[d], key_hold[c]);
        d_smaller = popped[c] ? c_popped : popped[d] ? d_popped : both_held;
        first[c][d] = ~d_smaller | ~key_valid[d];
        first[d][c] = d_smaller | ~key_valid[c];
      end
    end
  end

  // pick
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pop[c] = cand[c] & (&first[c]) & ~stall;
    end
  end

  assign pop_any = |pop;

  // output register
  // With no pop the register holds zeros, or a null word's offset when the ring closes a line.
  logic [WORD_W-3:0] picked;
  logic [WORD_W-3:0] filler;
  logic [1:0]        channel;

  always_comb begin
    picked = '0;
    for (int c = 0; c < 4; c++) begin
      picked = picked | ({(WORD_W - 2){pop[c]}} & head_word[c]);
    end
  end

  always_comb begin
    filler = '0;
    if (null_next & ~pop_any) filler[OFFS_HI:OFFS_LO] = OFFS_NULL;
  end

  assign channel = {pop[3] | pop[2], pop[3] | pop[1]};

  always_ff @(posedge clk) begin
    out_valid <= pop_any & ~rst;
    out_word <= {channel, picked | filler};
  end

endmodule
