// Link receiver of one channel, placed at its partition's north edge. The link is registered
// here, and words wait in a head register beside the merge (mtc_ingress_head) and seven entries
// here, which send the heads and keys only register outputs across the band. The queue and the
// credits take the merge's registered pop, a cycle after the pick, so a popped head stays
// counted for one more cycle. The partition's own copies of the top registers also sit here.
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
  output logic                in_online,
  output logic [TS_W-1:0]     in_ts,
  output logic [WORD_W-3:0]   in_word,
  output logic [WORD_W+TS_W-3:0] first,
  output logic [TS_W-1:0]     second_ts,

  output logic                idle,
  output logic                empty
);

  localparam int DATA_W = WORD_W - 2;
  localparam int ENTRY_W = DATA_W + TS_W;
  localparam int RAM_DEPTH = QUEUE_DEPTH - 1;

  // partition's copies
  // The timestamp copy counts from the same reset, load and preset value as the top's own
  // counter, so every partition sees exactly the top's timestamp in every cycle. It steps in
  // three segments: bits 39:16 on a registered wrap flag of the low 16 bits, as the top's
  // counter does, and bits 63:40 on that flag with a registered flag that bits 39:16 are all
  // ones. With one segment above bit 16, the routed r17 missed setup at SS on this copy by
  // 82.3 ps (sign-off, g_ingress[1].u_ingress.ts[17] to ts[63], 15 gates of carry).
  logic ts_low_wraps;
  logic ts_mid_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      ts <= '0;
      ts_low_wraps <= 1'b0;
      ts_mid_full <= 1'b0;
    end else if (ts_load) begin
      ts <= ts_value;
      ts_low_wraps <= &ts_value[15:0];
      ts_mid_full <= &ts_value[39:16];
    end else begin
      ts[15:0] <= ts[15:0] + 1'b1;
      ts[39:16] <= ts[39:16] + {23'd0, ts_low_wraps};
      ts[TS_W-1:40] <= ts[TS_W-1:40] + {{(TS_W-41){1'b0}}, ts_low_wraps & ts_mid_full};
      ts_low_wraps <= ts[15:0] == 16'hfffe;
      ts_mid_full <= ts_low_wraps ? ts[39:16] == 24'hfffffe : ts[39:16] == 24'hffffff;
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
  logic              in_idle;
  logic              in_gclk;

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
  // The entries shift toward entry 0 on a pop, so the next two words behind the head always
  // sit in entries 0 and 1 and cross the band straight from their registers. head_valid and
  // ram_count have twins beside the merge that follow the same inputs.
  logic               head_valid;
  logic [2:0]         ram_count;
  logic [ENTRY_W-1:0] ram [RAM_DEPTH];
  logic               drop;
  logic               ram_any;
  logic               ram_push;
  logic               ram_pop;
  logic               head_next_valid;

  assign ram_any = ram_count != 3'd0;
  assign drop = pop & head_valid;
  assign ram_push = in_valid & head_valid & (ram_any | ~drop);
  assign ram_pop = drop & ram_any;
  assign head_next_valid = drop ? (ram_any | in_valid) : (head_valid | in_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      ram_count <= '0;
    end else begin
      head_valid <= head_next_valid;
      ram_count <= ram_count + 3'(ram_push) - 3'(ram_pop);
    end
  end

  // queue entries
  // The arriving word lands behind the last entry, one place lower when the entries shift.
  for (genvar i = 0; i < RAM_DEPTH; i++) begin : g_entry
    logic               entry_gclk;
    logic               landing;
    logic               load;
    logic [ENTRY_W-1:0] entry;

    assign landing = ram_pop ? (ram_count == 3'(i + 1)) : (ram_count == 3'(i));
    assign load = (ram_pop & (ram_count > 3'(i))) | (ram_push & landing);

    mtc_clock_gate u_gate (
      .clk    (clk),
      .en     (load),
      .test_en(scan_en),
      .gclk   (entry_gclk)
    );

    if (i == RAM_DEPTH - 1) begin : g_last
      always_ff @(posedge entry_gclk) begin
        entry <= {in_word, in_ts};
      end
    end else begin : g_inner
      always_ff @(posedge entry_gclk) begin
        entry <= landing ? {in_word, in_ts} : ram[i + 1];
      end
    end

    assign ram[i] = entry;
  end

  assign first = ram[0];
  assign second_ts = ram[1][TS_W-1:0];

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
  assign idle = in_idle;
  assign empty = ~in_valid & ~(head_valid & (ram_any | ~pop));

endmodule
