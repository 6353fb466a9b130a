// Head and key registers of one channel's queue, placed beside the merge. The merge gets its
// keys and candidate bits one cycle ahead in two versions, for a cycle in which the channel
// holds and for one that follows its pop. Each register here holds or loads from the receive
// register or the first two queue entries, with selects from local twins of the queue's state.
// Past the last queued word a key takes the receive register's timestamp (a word's own, or the
// idle bound), and no later word of the channel is older.
module mtc_ingress_head
  import mtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                pop,
  input  logic                in_valid,
  input  logic                in_online,
  input  logic [TS_W-1:0]     in_ts,
  input  logic [WORD_W-3:0]   in_word,
  input  logic [WORD_W+TS_W-3:0] first,
  input  logic [TS_W-1:0]     second_ts,

  output logic                cand_hold,
  output logic                cand_pop,
  output logic                valid_hold,
  output logic                valid_pop,
  output logic [TS_W-1:0]     key_hold,
  output logic [TS_W-1:0]     key_pop,
  output logic [WORD_W-3:0]   held
);

  // queue twins
  logic       head_valid;
  logic [2:0] ram_count;
  logic       ram_any;
  logic       ram_many;
  logic       drop;
  logic       ram_push;
  logic       ram_pop;
  logic       queued_one;
  logic       queued_two;
  logic [2:0] ram_count_next;

  assign drop = pop & head_valid;
  assign ram_push = in_valid & head_valid & (ram_any | ~drop);
  assign ram_pop = drop & ram_any;
  assign ram_count_next = ram_count + 3'(ram_push) - 3'(ram_pop);

  // at least one or two words after the drop, up to the receive register
  assign queued_one = drop ? (ram_any | in_valid) : (head_valid | in_valid);
  assign queued_two = drop ? (ram_many | (ram_any & in_valid)) : (head_valid & (ram_any | in_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      ram_count <= '0;
      ram_any <= 1'b0;
      ram_many <= 1'b0;
    end else begin
      head_valid <= queued_one;
      ram_count <= ram_count_next;
      ram_any <= ram_count_next != 3'd0;
      ram_many <= ram_count_next > 3'd1;
    end
  end

  // keys
  // key_hold is the head's timestamp while the head stays, and key_pop is the first entry's
  // while the head stays and an entry waits. Otherwise each loads the word that moves up, or
  // the receive register's timestamp.
  logic hold_gclk;
  logic pop_gclk;

  mtc_clock_gate u_hold_gate (
    .clk    (clk),
    .en     (pop | ~head_valid),
    .test_en(scan_en),
    .gclk   (hold_gclk)
  );

  mtc_clock_gate u_pop_gate (
    .clk    (clk),
    .en     (pop | ~ram_any),
    .test_en(scan_en),
    .gclk   (pop_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    key_hold <= ram_any ? first[TS_W-1:0] : in_ts;
  end

  always_ff @(posedge pop_gclk) begin
    key_pop <= ram_many ? second_ts : in_ts;
  end

  // candidates
  always_ff @(posedge clk) begin
    cand_hold <= ~rst & queued_one;
    cand_pop <= ~rst & queued_two;
    valid_hold <= ~rst & (queued_one | in_online);
    valid_pop <= ~rst & (queued_two | in_online);
  end

  // head word, for the merge's output stage
  logic held_gclk;

  mtc_clock_gate u_held_gate (
    .clk    (clk),
    .en     (drop | (~head_valid & in_valid)),
    .test_en(scan_en),
    .gclk   (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held <= ram_any ? first[WORD_W+TS_W-3:TS_W] : in_word;
  end

endmodule
