// Head and key registers of one channel's queue, placed beside the merge. The merge gets its
// keys and candidate bits one cycle ahead in two versions, for a cycle in which the channel
// holds and for one that follows its pop. The queue applies a pop a cycle after the pick, so
// a head that was just popped still sits in the head register for that cycle and the keys
// skip over it. A copy of the word that may pop feeds the merge's output stage.
module mtc_ingress_head
  import mtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                lnk_valid,
  input  logic [TS_W-1:0]     lnk_ts,
  input  logic                lnk_online,

  input  logic                pop,
  input  logic                in_valid,
  input  logic                head_valid,
  input  logic                ram_any,
  input  logic                ram_many,
  input  logic [WORD_W+TS_W-3:0] source,
  input  logic [TS_W-1:0]     source_next_ts,

  output logic                cand_hold,
  output logic                cand_pop,
  output logic                valid_hold,
  output logic                valid_pop,
  output logic [TS_W-1:0]     key_hold,
  output logic [TS_W-1:0]     key_pop,
  output logic [WORD_W-3:0]   held
);

  localparam int ENTRY_W = WORD_W - 2 + TS_W;

  logic drop;

  assign drop = pop & head_valid;

  // head register
  logic               head_gclk;
  logic [ENTRY_W-1:0] head;

  mtc_clock_gate u_head_gate (
    .clk    (clk),
    .en     (drop | (~head_valid & in_valid)),
    .test_en(scan_en),
    .gclk   (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head <= source;
  end

  // queue order
  // queued_one and queued_two tell whether at least one or two words wait after the drop, up to
  // the ingress register. The link's timestamp is chosen last, because it comes from the
  // partition's edge within the cycle.
  logic            queued_one;
  logic            queued_two;
  logic [TS_W-1:0] first_ts;
  logic [TS_W-1:0] second_ts;

  assign queued_one = drop ? (ram_any | in_valid) : (head_valid | in_valid);
  assign queued_two = drop ? (ram_many | (ram_any & in_valid)) : (head_valid & (ram_any | in_valid));

  // The queue sends the word that the head loads next (the first entry, or the ingress register
  // when no entry waits) and the timestamp after it. A second word only counts while the head is
  // valid, so the source serves for it as well.
  always_comb begin
    if (drop) begin
      first_ts = source[TS_W-1:0];
      second_ts = source_next_ts;
    end else begin
      first_ts = head_valid ? head[TS_W-1:0] : source[TS_W-1:0];
      second_ts = source[TS_W-1:0];
    end
  end

  // merge keys and candidates, one cycle ahead
  // Past the last queued word a key takes the link's timestamp, a word's or the bound.
  logic next_hold;
  logic next_pop;

  assign next_hold = queued_one | lnk_valid;
  assign next_pop = queued_two | (queued_one & lnk_valid);

  always_ff @(posedge clk) begin
    key_hold <= queued_one ? first_ts : lnk_ts;
    key_pop <= queued_two ? second_ts : lnk_ts;
    cand_hold <= ~rst & next_hold;
    cand_pop <= ~rst & next_pop;
    valid_hold <= ~rst & (next_hold | lnk_online);
    valid_pop <= ~rst & (next_pop | lnk_online);
  end

  // word that may pop, for the merge's output stage
  logic held_gclk;

  mtc_clock_gate u_held_gate (
    .clk    (clk),
    .en     (head_valid | in_valid),
    .test_en(scan_en),
    .gclk   (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held <= (drop | ~head_valid) ? source[ENTRY_W-1:TS_W] : head[ENTRY_W-1:TS_W];
  end

endmodule
