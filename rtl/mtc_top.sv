// Top level of Kleinia-MTC. It holds the four channel partitions, the link receivers and the
// merge, the SRAM ring and readout, the timestamp counter, the cross-trigger hub and the top's
// register ring node.
module mtc_top
  import mtc_pkg::*;
(
  input  logic         cap_clk,
  input  logic         cap_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         ch_clk0,
  input  logic         ch_rst_n0,
  input  logic         tap0_sc0_valid,
  input  logic [63:0]  tap0_sc0_cmd,
  input  logic         tap0_sc1_valid,
  input  logic [63:0]  tap0_sc1_cmd,
  input  logic         xtrig0_in,
  output logic         xtrig0_out,

  input  logic         ch_clk1,
  input  logic         ch_rst_n1,
  input  logic         tap1_sc0_valid,
  input  logic [63:0]  tap1_sc0_cmd,
  input  logic         tap1_sc1_valid,
  input  logic [63:0]  tap1_sc1_cmd,
  input  logic         xtrig1_in,
  output logic         xtrig1_out,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [255:0] rd_data,

  input  logic         ch_clk2,
  input  logic         ch_rst_n2,
  input  logic         tap2_sc0_valid,
  input  logic [63:0]  tap2_sc0_cmd,
  input  logic         tap2_sc1_valid,
  input  logic [63:0]  tap2_sc1_cmd,
  input  logic         xtrig2_in,
  output logic         xtrig2_out,

  input  logic         ch_clk3,
  input  logic         ch_rst_n3,
  input  logic         tap3_sc0_valid,
  input  logic [63:0]  tap3_sc0_cmd,
  input  logic         tap3_sc1_valid,
  input  logic [63:0]  tap3_sc1_cmd,
  input  logic         xtrig3_in,
  output logic         xtrig3_out,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  // Each reset is also synchronized into the other domain so that both halves of every
  // register handshake clear together.
  logic cap_rst;
  logic ring_rst;
  logic cap_rst_in_ring;
  logic ring_rst_in_cap;

  mtc_sync u_cap_rst_sync (
    .clk(cap_clk),
    .rst(1'b0),
    .d  (~cap_rst_n),
    .q  (cap_rst)
  );

  mtc_sync u_ring_rst_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d  (~ring_rst_n),
    .q  (ring_rst)
  );

  mtc_sync u_cap_rst_ring_sync (
    .clk(ring_clk),
    .rst(1'b0),
    .d  (~cap_rst_n),
    .q  (cap_rst_in_ring)
  );

  mtc_sync u_ring_rst_cap_sync (
    .clk(cap_clk),
    .rst(1'b0),
    .d  (~ring_rst_n),
    .q  (ring_rst_in_cap)
  );

  // partition links
  logic [3:0]              lnk_valid;
  logic [3:0][WORD_W-1:0]  lnk_word;
  logic [3:0][TS_W-1:0]    lnk_ts;
  logic [3:0]              lnk_online;
  logic [3:0]              lnk_idle;
  logic [3:0]              lnk_ready;
  logic [3:0]              lnk_credit;
  logic [3:0][3:0]         trig_up;
  logic [3:0][3:0]         trig_down;
  logic [3:0][TS_W-1:0]    ts;
  logic [3:0]              ts_preset;

  // register ring and scan order: P0, P1, top, P2, P3
  logic              ring_valid_p0;
  logic [15:0]       ring_data_p0;
  logic              ring_valid_p1;
  logic [15:0]       ring_data_p1;
  logic              ring_valid_top;
  logic [15:0]       ring_data_top;
  logic              ring_valid_p2;
  logic [15:0]       ring_data_p2;
  logic [15:0]       scan_p0;
  logic [15:0]       scan_p1;
  logic [15:0]       scan_top;
  logic [15:0]       scan_p2;

  // The top's own chain segment is stitched after placement.
  assign scan_top = scan_p1;

  // partitions
  mtc_channel u_ch0 (
    .ch_clk        (ch_clk0),
    .ch_rst_n      (ch_rst_n0),
    .tap_sc0_valid (tap0_sc0_valid),
    .tap_sc0_cmd   (tap0_sc0_cmd),
    .tap_sc1_valid (tap0_sc1_valid),
    .tap_sc1_cmd   (tap0_sc1_cmd),
    .xtrig_in      (xtrig0_in),
    .xtrig_out     (xtrig0_out),
    .lnk_valid     (lnk_valid[0]),
    .lnk_word      (lnk_word[0]),
    .lnk_ts        (lnk_ts[0]),
    .lnk_online    (lnk_online[0]),
    .lnk_idle      (lnk_idle[0]),
    .lnk_ready     (lnk_ready[0]),
    .lnk_credit    (lnk_credit[0]),
    .ts            (ts[0]),
    .ts_preset     (ts_preset[0]),
    .trig_up       (trig_up[0]),
    .trig_down     (trig_down[0]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_valid_p0),
    .ring_out_data (ring_data_p0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_p0)
  );

  mtc_channel u_ch1 (
    .ch_clk        (ch_clk1),
    .ch_rst_n      (ch_rst_n1),
    .tap_sc0_valid (tap1_sc0_valid),
    .tap_sc0_cmd   (tap1_sc0_cmd),
    .tap_sc1_valid (tap1_sc1_valid),
    .tap_sc1_cmd   (tap1_sc1_cmd),
    .xtrig_in      (xtrig1_in),
    .xtrig_out     (xtrig1_out),
    .lnk_valid     (lnk_valid[1]),
    .lnk_word      (lnk_word[1]),
    .lnk_ts        (lnk_ts[1]),
    .lnk_online    (lnk_online[1]),
    .lnk_idle      (lnk_idle[1]),
    .lnk_ready     (lnk_ready[1]),
    .lnk_credit    (lnk_credit[1]),
    .ts            (ts[1]),
    .ts_preset     (ts_preset[1]),
    .trig_up       (trig_up[1]),
    .trig_down     (trig_down[1]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_valid_p0),
    .ring_in_data  (ring_data_p0),
    .ring_out_valid(ring_valid_p1),
    .ring_out_data (ring_data_p1),
    .scan_en       (scan_en),
    .scan_in       (scan_p0),
    .scan_out      (scan_p1)
  );

  mtc_channel u_ch2 (
    .ch_clk        (ch_clk2),
    .ch_rst_n      (ch_rst_n2),
    .tap_sc0_valid (tap2_sc0_valid),
    .tap_sc0_cmd   (tap2_sc0_cmd),
    .tap_sc1_valid (tap2_sc1_valid),
    .tap_sc1_cmd   (tap2_sc1_cmd),
    .xtrig_in      (xtrig2_in),
    .xtrig_out     (xtrig2_out),
    .lnk_valid     (lnk_valid[2]),
    .lnk_word      (lnk_word[2]),
    .lnk_ts        (lnk_ts[2]),
    .lnk_online    (lnk_online[2]),
    .lnk_idle      (lnk_idle[2]),
    .lnk_ready     (lnk_ready[2]),
    .lnk_credit    (lnk_credit[2]),
    .ts            (ts[2]),
    .ts_preset     (ts_preset[2]),
    .trig_up       (trig_up[2]),
    .trig_down     (trig_down[2]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_valid_top),
    .ring_in_data  (ring_data_top),
    .ring_out_valid(ring_valid_p2),
    .ring_out_data (ring_data_p2),
    .scan_en       (scan_en),
    .scan_in       (scan_top),
    .scan_out      (scan_p2)
  );

  mtc_channel u_ch3 (
    .ch_clk        (ch_clk3),
    .ch_rst_n      (ch_rst_n3),
    .tap_sc0_valid (tap3_sc0_valid),
    .tap_sc0_cmd   (tap3_sc0_cmd),
    .tap_sc1_valid (tap3_sc1_valid),
    .tap_sc1_cmd   (tap3_sc1_cmd),
    .xtrig_in      (xtrig3_in),
    .xtrig_out     (xtrig3_out),
    .lnk_valid     (lnk_valid[3]),
    .lnk_word      (lnk_word[3]),
    .lnk_ts        (lnk_ts[3]),
    .lnk_online    (lnk_online[3]),
    .lnk_idle      (lnk_idle[3]),
    .lnk_ready     (lnk_ready[3]),
    .lnk_credit    (lnk_credit[3]),
    .ts            (ts[3]),
    .ts_preset     (ts_preset[3]),
    .trig_up       (trig_up[3]),
    .trig_down     (trig_down[3]),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_valid_p2),
    .ring_in_data  (ring_data_p2),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_p2),
    .scan_out      (scan_out)
  );

  // link receivers at the partitions' edges, queue heads beside the merge
  logic [3:0]               cand_hold;
  logic [3:0]               cand_pop;
  logic [3:0]               valid_hold;
  logic [3:0]               valid_pop;
  logic [3:0][TS_W-1:0]     key_hold;
  logic [3:0][TS_W-1:0]     key_pop;
  logic [3:0][WORD_W-3:0]   held;
  logic [3:0]               pop;
  logic [3:0]               channel_online;
  logic [3:0]               channel_idle;
  logic [3:0]               channel_empty;
  logic [TS_W-1:0]          ts_now;
  logic                     ts_load;
  logic [TS_W-1:0]          preset_value;
  logic                     ts_preset_next;
  logic [3:0][3:0]          trig_down_next;

  for (genvar c = 0; c < 4; c++) begin : g_ingress
    logic                     in_valid;
    logic [TS_W-1:0]          in_ts;
    logic [WORD_W-3:0]        in_word;
    logic [WORD_W+TS_W-3:0]   first;
    logic [TS_W-1:0]          second_ts;

    mtc_ingress u_ingress (
      .clk           (cap_clk),
      .rst           (cap_rst),
      .scan_en       (scan_en),
      .lnk_valid     (lnk_valid[c]),
      .lnk_word      (lnk_word[c]),
      .lnk_ts        (lnk_ts[c]),
      .lnk_online    (lnk_online[c]),
      .lnk_idle      (lnk_idle[c]),
      .lnk_ready     (lnk_ready[c]),
      .lnk_credit    (lnk_credit[c]),
      .ts_load       (ts_load),
      .ts_value      (preset_value),
      .ts_preset_next(ts_preset_next),
      .trig_down_next(trig_down_next[c]),
      .ts            (ts[c]),
      .ts_preset     (ts_preset[c]),
      .trig_down     (trig_down[c]),
      .pop           (pop[c]),
      .in_valid      (in_valid),
      .in_online     (channel_online[c]),
      .in_ts         (in_ts),
      .in_word       (in_word),
      .first         (first),
      .second_ts     (second_ts),
      .idle          (channel_idle[c]),
      .empty         (channel_empty[c])
    );

    // The heads and keys load only from the receive register and the queue entries, never from
    // the link pins, so every path to them starts at a register across the band.
    mtc_ingress_head u_head (
      .clk       (cap_clk),
      .rst       (cap_rst),
      .scan_en   (scan_en),
      .pop       (pop[c]),
      .in_valid  (in_valid),
      .in_online (channel_online[c]),
      .in_ts     (in_ts),
      .in_word   (in_word),
      .first     (first),
      .second_ts (second_ts),
      .cand_hold (cand_hold[c]),
      .cand_pop  (cand_pop[c]),
      .valid_hold(valid_hold[c]),
      .valid_pop (valid_pop[c]),
      .key_hold  (key_hold[c]),
      .key_pop   (key_pop[c]),
      .held      (held[c])
    );
  end

  // merge
  logic                   merge_take;
  logic                   merge_valid;
  logic [3:0][WORD_W-1:0] merge_word;
  logic                   ring_stall;
  logic [3:0]             col_load;

  mtc_merge u_merge (
    .clk       (cap_clk),
    .rst       (cap_rst),
    .cand_hold (cand_hold),
    .cand_pop  (cand_pop),
    .valid_hold(valid_hold),
    .valid_pop (valid_pop),
    .key_hold  (key_hold),
    .key_pop   (key_pop),
    .held      (held),
    .stall     (ring_stall),
    .scan_en   (scan_en),
    .col_load  (col_load),
    .pop       (pop),
    .take      (merge_take),
    .out_valid (merge_valid),
    .out_word  (merge_word)
  );

  // SRAM ring
  logic [3:0]              col_coming;
  logic [3:0]              col_valid;
  logic [3:0][WORD_W-1:0]  col_word;
  logic [3:0]              col_take;
  logic                    line_done;
  logic [10:0]             fill;
  logic                    ring_full;

  mtc_ring u_ring (
    .clk       (cap_clk),
    .rst       (cap_rst),
    .take      (merge_take),
    .in_word   (merge_word),
    .stall     (ring_stall),
    .col_load  (col_load),
    .col_coming(col_coming),
    .col_valid (col_valid),
    .col_word  (col_word),
    .col_take  (col_take),
    .line_done (line_done),
    .fill      (fill),
    .full      (ring_full)
  );

  // readout
  mtc_rdout u_rdout (
    .clk       (cap_clk),
    .rst       (cap_rst),
    .scan_en   (scan_en),
    .col_coming(col_coming),
    .col_valid (col_valid),
    .col_word  (col_word),
    .col_take  (col_take),
    .line_done (line_done),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_data   (rd_data)
  );

  // timestamp
  logic            preset_start;
  logic            preset_finish;
  logic            preset_refused;

  mtc_tsgen u_tsgen (
    .clk           (cap_clk),
    .rst           (cap_rst),
    .abort         (ring_rst_in_cap),
    .start         (preset_start),
    .preset_value  (preset_value),
    .finish        (preset_finish),
    .refused       (preset_refused),
    .channel_online(channel_online),
    .channel_idle  (channel_idle),
    .channel_empty (channel_empty),
    .merge_empty   (~merge_take & ~merge_valid),
    .ts            (ts_now),
    .ts_load       (ts_load),
    .ts_preset_next(ts_preset_next)
  );

  // cross-channel triggers
  logic [3:0][15:0] xhub_map;

  mtc_xhub u_xhub (
    .clk           (cap_clk),
    .rst           (cap_rst),
    .trig_up       (trig_up),
    .map           (xhub_map),
    .trig_down_next(trig_down_next)
  );

  // top register node
  logic        reg_sel;
  logic        reg_read;
  logic [9:0]  reg_addr;
  logic        reg_ok;
  logic [15:0] reg_rdata;
  logic        reg_write;
  logic [9:0]  reg_waddr;
  logic [15:0] reg_wdata;

  mtc_rnode u_rnode (
    .ring_clk (ring_clk),
    .rst      (ring_rst),
    .in_valid (ring_valid_p1),
    .in_data  (ring_data_p1),
    .out_valid(ring_valid_top),
    .out_data (ring_data_top),
    .reg_sel  (reg_sel),
    .reg_read (reg_read),
    .reg_addr (reg_addr),
    .reg_ok   (reg_ok),
    .reg_rdata(reg_rdata),
    .reg_write(reg_write),
    .reg_waddr(reg_waddr),
    .reg_wdata(reg_wdata)
  );

  mtc_top_regs u_regs (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .cap_rst_in_ring(cap_rst_in_ring),
    .cap_clk        (cap_clk),
    .cap_rst        (cap_rst),
    .ring_rst_in_cap(ring_rst_in_cap),
    .scan_en        (scan_en),
    .reg_sel        (reg_sel),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_ok         (reg_ok),
    .reg_rdata      (reg_rdata),
    .reg_write      (reg_write),
    .reg_waddr      (reg_waddr),
    .reg_wdata      (reg_wdata),
    .xhub_map       (xhub_map),
    .preset_start   (preset_start),
    .preset_value   (preset_value),
    .preset_finish  (preset_finish),
    .preset_refused (preset_refused),
    .ts             (ts_now),
    .fill           (fill),
    .ring_full      (ring_full)
  );

endmodule
