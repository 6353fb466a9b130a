// Oldest-head merge. Every channel offers a registered key: its head's timestamp, or its bound
// when it has no head and is online. The (key, channel) pairs are ordered by one comparator per
// channel pair, and the channel whose pair is smallest pops when that pair belongs to a head.
// The popped word gets its channel number and goes to the output register, which holds zeros
// when nothing pops.
module mtc_merge
  import mtc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic [3:0]                    cand,
  input  logic [3:0]                    key_valid,
  input  logic [3:0][TS_W-1:0]          key_ts,
  input  logic [3:0][WORD_W-3:0]        head_word,
  input  logic                          stall,

  output logic [3:0]                    pop,
  output logic                          pop_any,
  output logic                          out_valid,
  output logic [WORD_W-1:0]             out_word
);

  // pair order
  // first[c][d] is set when channel c's pair comes before channel d's or d offers nothing.
  // Ties go to the lower channel, so one comparator serves both directions of a pair.
  logic [3:0][3:0] first;

  always_comb begin
    first = '1;
    for (int c = 0; c < 4; c++) begin
      for (int d = c + 1; d < 4; d++) begin
        logic d_smaller;
        d_smaller = key_ts[d] < key_ts[c];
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
  logic [WORD_W-3:0] picked;
  logic [1:0]        channel;

  always_comb begin
    picked = '0;
    for (int c = 0; c < 4; c++) begin
      picked = picked | ({(WORD_W - 2){pop[c]}} & head_word[c]);
    end
  end

  assign channel = {pop[3] | pop[2], pop[3] | pop[1]};

  always_ff @(posedge clk) begin
    out_valid <= pop_any & ~rst;
    out_word <= {channel, picked};
  end

endmodule
