// Link receiver of one channel, placed at its partition's north edge. The link is registered
// here, and words wait in a head register beside the merge (mtc_ingress_head) and seven entries
// here. The queue and the credits take the merge's registered pop, a cycle after the pick, so
// a popped head stays counted for one more cycle. This block also holds the partition's own
// copies of the top registers that drive it.
module mtc_ingress
  import mtc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                lnk_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_W-1:0]   lnk_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TS_W-1:0]     lnk_ts,
  input  logic                lnk_online,
  input  logic                lnk_idle,
  output logic                lnk_ready,
  output logic                lnk_credit,

  input  logic                ts_load,
  input  logic [TS_W-1:0]     ts_value,
  input  logic                ts_preset_next,
  input  logic [3:0]          trig_down_next,
  output logic [TS_W-1:0]     ts,
  output logic                ts_preset,
  output logic [3:0]          trig_down,

  input  logic                pop,
  output logic                in_valid,
  output logic                head_valid,
  output logic                ram_any,
  output logic                ram_many,
  output logic [WORD_W+TS_W-3:0] source,
  output logic [TS_W-1:0]     source_next_ts,

  output logic                online,
  output logic                idle,
  output logic                empty
);

  localparam int DATA_W = WORD_W - 2;
  localparam int ENTRY_W = DATA_W + TS_W;
  localparam int RAM_DEPTH = QUEUE_DEPTH - 1;

  function automatic logic [2:0] next_slot(logic [2:0] slot);
    return (slot == 3'(RAM_DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  // partition's copies
  // The timestamp copy counts from the same reset, load and preset value as the top's own
  // counter, so every partition sees exactly the top's timestamp in every cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      ts <= '0;
    end else if (ts_load) begin
      ts <= ts_value;
    end else begin
      ts <= ts + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    ts_preset <= ts_preset_next;
    if (rst) begin
      trig_down <= '0;
    end else begin
      trig_down <= trig_down_next;
    end
  end

  // ingress register
  logic              in_online;
  logic              in_idle;
  logic              in_gclk;
  logic [TS_W-1:0]   in_ts;
  logic [DATA_W-1:0] in_word;

  always_ff @(posedge clk) begin
    in_valid <= lnk_valid & ~rst;
    in_online <= lnk_online & ~rst;
    in_idle <= lnk_idle;
    in_ts <= lnk_ts;
  end

  mtc_clock_gate u_in_gate (
    .clk    (clk),
    .en     (lnk_valid),
    .test_en(scan_en),
    .gclk   (in_gclk)
  );

  // The partition sends 0 in the channel bits and the merge writes them, so they are not kept.
  always_ff @(posedge in_gclk) begin
    in_word <= lnk_word[DATA_W-1:0];
  end

  // queue state
  logic [2:0]         ram_count;
  logic [2:0]         read_slot;
  logic [2:0]         write_slot;
  logic [2:0]         read_slot_next;
  logic [ENTRY_W-1:0] ram [RAM_DEPTH];
  logic [ENTRY_W-1:0] ram_head;
  logic [TS_W-1:0]    ram_next_ts;
  logic               drop;
  logic               ram_push;
  logic               ram_pop;

  assign ram_any = ram_count != 3'd0;
  assign ram_many = ram_count > 3'd1;
  assign read_slot_next = next_slot(read_slot);

  // The slots never reach RAM_DEPTH, so the read muxes decode only the slots that exist.
  always_comb begin
    ram_head = ram[0];
    ram_next_ts = ram[0][TS_W-1:0];
    for (int i = 1; i < RAM_DEPTH; i++) begin
      if (read_slot == 3'(i)) ram_head = ram[i];
      if (read_slot_next == 3'(i)) ram_next_ts = ram[i][TS_W-1:0];
    end
  end

  // A pop always takes the head, and a popped head is dropped here in the cycle after.
  assign drop = pop & head_valid;

  // from_ram is head_valid & ram_any as a register of its own, because it selects between two
  // 190-bit sources.
  logic       from_ram;
  logic       head_next_valid;
  logic [2:0] ram_count_next;

  assign head_next_valid = drop ? (ram_any | in_valid) : (head_valid | in_valid);
  assign ram_count_next = ram_count + 3'(ram_push) - 3'(ram_pop);

  // Words for the head registers beside the merge, chosen here so that one word and one
  // timestamp cross the band rather than every source.
  assign source = from_ram ? ram_head : {in_word, in_ts};
  assign source_next_ts = ram_many ? ram_next_ts : in_ts;

  assign ram_push = in_valid & head_valid & (ram_any | ~drop);
  assign ram_pop = drop & ram_any;

  // queue entries
  // An entry is written whenever a word arrives behind a valid head, even when the word goes
  // to the head instead. Only the pointer follows the drop.
  for (genvar i = 0; i < RAM_DEPTH; i++) begin : g_entry
    logic               entry_gclk;
    logic [ENTRY_W-1:0] entry;

    mtc_clock_gate u_gate (
      .clk    (clk),
      .en     (in_valid & head_valid & (write_slot == 3'(i))),
      .test_en(scan_en),
      .gclk   (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry <= {in_word, in_ts};
    end

    assign ram[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      ram_count <= '0;
      from_ram <= 1'b0;
      read_slot <= '0;
      write_slot <= '0;
    end else begin
      head_valid <= head_next_valid;
      ram_count <= ram_count_next;
      from_ram <= head_next_valid & (ram_count_next != 3'd0);
      if (ram_push) write_slot <= next_slot(write_slot);
      if (ram_pop) read_slot <= read_slot_next;
    end
  end

  // credits
  // The reserved count still holds a head popped in the last cycle, and the drop frees it.
  logic [3:0] outstanding;
  logic [3:0] reserved;
  logic       credit_open;
  logic       grant;
  logic [3:0] settled;

  assign reserved = outstanding + 4'(in_valid) + 4'(head_valid) + 4'(ram_count);
  assign credit_open = ~rst & lnk_ready & in_online;
  assign grant = credit_open & (drop | (reserved < 4'(QUEUE_DEPTH)));
  assign settled = (rst | ~in_online) ? '0 : outstanding - 4'(lnk_valid);

  always_ff @(posedge clk) begin
    lnk_ready <= ~rst;
    lnk_credit <= grant;
    outstanding <= settled + 4'(grant);
  end

  // status
  assign online = in_online;
  assign idle = in_idle;
  assign empty = ~in_valid & ~(head_valid & (ram_any | ~pop));

endmodule
