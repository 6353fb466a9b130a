// Oldest-head merge: the channel whose (key, channel) pair is smallest pops when that pair belongs
// to a head. Every channel offers its keys and candidate bits registered in two versions, for a
// hold and for the cycle after its own pop, and a register of last cycle's pop chooses between
// them, so the pick feeds registers only. The popped word is steered in the next cycle from the
// channels' head copies into one output register for each ring column, and the same register of
// the pop goes back to the queues and the credits.
module mtc_merge
  import mtc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic [3:0]                    cand_hold,
  input  logic [3:0]                    cand_pop,
  input  logic [3:0]                    valid_hold,
  input  logic [3:0]                    valid_pop,
  input  logic [3:0][TS_W-1:0]          key_hold,
  input  logic [3:0][TS_W-1:0]          key_pop,
  input  logic [3:0][WORD_W-3:0]        held,
  input  logic                          stall,
  input  logic                          scan_en,
  input  logic [3:0]                    col_load,

  output logic [3:0]                    pop,
  output logic                          take,
  output logic                          out_valid,
  output logic [3:0][WORD_W-1:0]        out_word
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

  logic [3:0] pick;
  logic [3:0] popped;
  logic [3:0] cand;
  logic [3:0] key_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      popped <= '0;
    end else begin
      popped <= pick;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_offer
    assign cand[c] = popped[c] ? cand_pop[c] : cand_hold[c];
    assign key_valid[c] = popped[c] ? valid_pop[c] : valid_hold[c];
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
      pick[c] = cand[c] & (&first[c]) & ~stall;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      take <= |pick;
      out_valid <= take;
    end
  end

  // output stage
  // Each ring column has its own output register next to its SRAMs, so the steering wires get a
  // full cycle and the falling-edge copies a short hop. The steering copy of the pop stays
  // apart from the one in the pick, and it is also the pop that goes back to the queues. A
  // column's register loads only when the ring writes that column, and without a pop it takes
  // a null word.
  logic [3:0]        steer;
  logic [WORD_W-3:0] picked;
  logic [WORD_W-3:0] filler;
  logic [1:0]        channel;

  always_ff @(posedge clk) begin
    if (rst) begin
      steer <= '0;
    end else begin
      steer <= pick;
    end
  end

  assign pop = steer;

  always_comb begin
    picked = '0;
    for (int c = 0; c < 4; c++) begin
      picked = picked | ({(WORD_W - 2){steer[c]}} & held[c]);
    end
    filler = '0;
    if (steer == 4'd0) filler[OFFS_HI:OFFS_LO] = OFFS_NULL;
  end

  assign channel = {steer[3] | steer[2], steer[3] | steer[1]};

  for (genvar k = 0; k < 4; k++) begin : g_out
    logic              gclk;
    logic [WORD_W-1:0] word;

    mtc_clock_gate u_gate (
      .clk    (clk),
      .en     (col_load[k]),
      .test_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= {channel, picked | filler};
    end

    assign out_word[k] = word;
  end

endmodule
