// Channel partition
module mtc_channel
  import mtc_pkg::*;
#(
  parameter int NUM_FILTERS = 28
) (
  input  logic         ch_clk,
  input  logic         ch_rst_n,
  input  logic         tap_sc0_valid,
  input  logic [63:0]  tap_sc0_cmd,
  input  logic         tap_sc1_valid,
  input  logic [63:0]  tap_sc1_cmd,
  input  logic         xtrig_in,
  output logic         xtrig_out,
  output logic         lnk_valid,
  output logic [127:0] lnk_word,
  output logic [63:0]  lnk_ts,
  output logic         lnk_online,
  output logic         lnk_idle,
  input  logic         lnk_ready,
  input  logic         lnk_credit,
  input  logic [63:0]  ts,
  input  logic         ts_preset,
  output logic [3:0]   trig_up,
  input  logic [3:0]   trig_down,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // reset synchronizers
  logic ch_rst_n_sync, ring_rst_n_sync;
  logic ch_rst_n_ring, ring_rst_n_ch;
  logic ch_rst, ring_rst, ch_rst_ring, ring_rst_ch;

  mtc_sync u_ch_rst_sync (
    .clk (ch_clk),
    .rst (1'b0),
    .d   (ch_rst_n),
    .q   (ch_rst_n_sync)
  );

  mtc_sync u_ring_rst_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  mtc_sync u_ch_rst_ring_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (ch_rst_n_sync),
    .q   (ch_rst_n_ring)
  );

  mtc_sync u_ring_rst_ch_sync (
    .clk (ch_clk),
    .rst (1'b0),
    .d   (ring_rst_n_sync),
    .q   (ring_rst_n_ch)
  );

  assign ch_rst = ~ch_rst_n_sync;
  assign ring_rst = ~ring_rst_n_sync;
  assign ch_rst_ring = ~ch_rst_n_ring;
  assign ring_rst_ch = ~ring_rst_n_ch;

  // tap
  logic [1:0]  tap_valid;
  logic [63:0] tap_cmd0, tap_cmd1, tap_ts;
  logic        tap_preset, tap_xtrig;
  logic [3:0]  tap_down;

  mtc_tap u_tap (
    .clk        (ch_clk),
    .rst        (ch_rst),
    .sc0_valid  (tap_sc0_valid),
    .sc0_cmd    (tap_sc0_cmd),
    .sc1_valid  (tap_sc1_valid),
    .sc1_cmd    (tap_sc1_cmd),
    .ts         (ts),
    .ts_preset  (ts_preset),
    .trig_down  (trig_down),
    .xtrig_in   (xtrig_in),
    .tap_valid  (tap_valid),
    .tap_cmd0   (tap_cmd0),
    .tap_cmd1   (tap_cmd1),
    .tap_ts     (tap_ts),
    .tap_preset (tap_preset),
    .tap_down   (tap_down),
    .tap_xtrig  (tap_xtrig)
  );

  // filters
  filter_cfg_t              filt_cfg [MAX_FILTERS];
  logic [1:0]               filt_sel;
  logic [63:0]              filt_cmd0, filt_cmd1, filt_ts;
  logic [NUM_SEQ-1:0][31:0] filt_events;

  mtc_filt #(
    .NUM_FILTERS (NUM_FILTERS)
  ) u_filt (
    .clk       (ch_clk),
    .filt_cfg  (filt_cfg),
    .tap_valid (tap_valid),
    .tap_cmd0  (tap_cmd0),
    .tap_cmd1  (tap_cmd1),
    .tap_ts    (tap_ts),
    .tap_down  (tap_down),
    .tap_xtrig (tap_xtrig),
    .sel       (filt_sel),
    .cmd0      (filt_cmd0),
    .cmd1      (filt_cmd1),
    .ts        (filt_ts),
    .events    (filt_events)
  );

  // sequencers and capture gate
  seq_cfg_t                seq_cfg [NUM_SEQ];
  logic                    capture_on, commit, capture;
  logic [NUM_SEQ-1:0][1:0] seq_stage;
  logic [1:0]              cmp_valid;
  logic [63:0]             cmp_cmd0, cmp_cmd1, cmp_ts;
  logic                    cmp_start, cmp_capture_on, cmp_start_block;

  mtc_trig u_trig (
    .clk             (ch_clk),
    .rst             (ch_rst),
    .commit          (commit),
    .capture_on      (capture_on),
    .seq_cfg         (seq_cfg),
    .sel             (filt_sel),
    .cmd0            (filt_cmd0),
    .cmd1            (filt_cmd1),
    .ts              (filt_ts),
    .events          (filt_events),
    .tap_preset      (tap_preset),
    .cmp_start_block (cmp_start_block),
    .cmp_valid       (cmp_valid),
    .cmp_cmd0        (cmp_cmd0),
    .cmp_cmd1        (cmp_cmd1),
    .cmp_ts          (cmp_ts),
    .cmp_start       (cmp_start),
    .cmp_capture_on  (cmp_capture_on),
    .xtrig_out       (xtrig_out),
    .trig_up         (trig_up),
    .capture         (capture),
    .seq_stage       (seq_stage)
  );

  // compressor path
  logic [31:0]       cnt_admitted, cnt_refused;
  logic              marker_pending;
  logic              link_ready, link_up;
  logic [4:0]        free_words;
  logic [3:0]        pack_words;
  logic [1:0]        rec_valid, rec_absolute, rec_same_row, rec_same_tag, rec_zero_flags;
  logic [1:0][63:0]  rec_cmd;
  logic [1:0][7:0]   rec_dt, rec_row_delta, rec_length;
  logic              rec_marker;
  logic [15:0]       rec_count;
  logic [63:0]       rec_ts;
  logic              dcmp_idle, pack_idle;
  logic [63:0]       dcmp_bound, pack_bound;
  logic [2:0]        word_count;
  logic [3:0][118:0] word_payload;
  logic [3:0][6:0]   word_offset;
  logic [3:0][63:0]  word_ts;

  mtc_dcmp u_dcmp (
    .clk             (ch_clk),
    .rst             (ch_rst),
    .scan_en         (scan_en),
    .cmp_valid       (cmp_valid),
    .cmp_cmd0        (cmp_cmd0),
    .cmp_cmd1        (cmp_cmd1),
    .cmp_ts          (cmp_ts),
    .cmp_start       (cmp_start),
    .cmp_capture_on  (cmp_capture_on),
    .cmp_start_block (cmp_start_block),
    .cnt_admitted    (cnt_admitted),
    .cnt_refused     (cnt_refused),
    .marker_pending  (marker_pending),
    .link_ready      (link_ready),
    .link_up         (link_up),
    .free_words      (free_words),
    .pack_words      (pack_words),
    .rec_valid       (rec_valid),
    .rec_absolute    (rec_absolute),
    .rec_cmd         (rec_cmd),
    .rec_dt          (rec_dt),
    .rec_row_delta   (rec_row_delta),
    .rec_same_row    (rec_same_row),
    .rec_same_tag    (rec_same_tag),
    .rec_zero_flags  (rec_zero_flags),
    .rec_length      (rec_length),
    .rec_marker      (rec_marker),
    .rec_count       (rec_count),
    .rec_ts          (rec_ts),
    .dcmp_idle       (dcmp_idle),
    .dcmp_bound      (dcmp_bound)
  );

  mtc_pack u_pack (
    .clk            (ch_clk),
    .rst            (ch_rst),
    .flush          (~link_ready),
    .rec_valid      (rec_valid),
    .rec_absolute   (rec_absolute),
    .rec_cmd        (rec_cmd),
    .rec_dt         (rec_dt),
    .rec_row_delta  (rec_row_delta),
    .rec_same_row   (rec_same_row),
    .rec_same_tag   (rec_same_tag),
    .rec_zero_flags (rec_zero_flags),
    .rec_length     (rec_length),
    .rec_marker     (rec_marker),
    .rec_count      (rec_count),
    .rec_ts         (rec_ts),
    .word_count     (word_count),
    .word_payload   (word_payload),
    .word_offset    (word_offset),
    .word_ts        (word_ts),
    .pack_words     (pack_words),
    .pack_idle      (pack_idle),
    .pack_bound     (pack_bound)
  );

  mtc_skid u_skid (
    .clk          (ch_clk),
    .rst          (ch_rst),
    .scan_en      (scan_en),
    .word_count   (word_count),
    .word_payload (word_payload),
    .word_offset  (word_offset),
    .word_ts      (word_ts),
    .free_words   (free_words),
    .link_ready   (link_ready),
    .link_up      (link_up),
    .dcmp_idle    (dcmp_idle),
    .dcmp_bound   (dcmp_bound),
    .pack_idle    (pack_idle),
    .pack_bound   (pack_bound),
    .lnk_valid    (lnk_valid),
    .lnk_word     (lnk_word),
    .lnk_ts       (lnk_ts),
    .lnk_online   (lnk_online),
    .lnk_idle     (lnk_idle),
    .lnk_ready    (lnk_ready),
    .lnk_credit   (lnk_credit)
  );

  // register ring
  logic        reg_sel, reg_read, reg_ok, reg_write;
  logic [9:0]  reg_addr, reg_waddr;
  logic [15:0] reg_rdata, reg_wdata;

  mtc_rnode u_rnode (
    .ring_clk  (ring_clk),
    .rst       (ring_rst),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data),
    .reg_sel   (reg_sel),
    .reg_read  (reg_read),
    .reg_addr  (reg_addr),
    .reg_ok    (reg_ok),
    .reg_rdata (reg_rdata),
    .reg_write (reg_write),
    .reg_waddr (reg_waddr),
    .reg_wdata (reg_wdata)
  );

  mtc_ch_regs #(
    .NUM_FILTERS (NUM_FILTERS)
  ) u_regs (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ch_rst_ring    (ch_rst_ring),
    .reg_sel        (reg_sel),
    .reg_read       (reg_read),
    .reg_addr       (reg_addr),
    .reg_ok         (reg_ok),
    .reg_rdata      (reg_rdata),
    .reg_write      (reg_write),
    .reg_waddr      (reg_waddr),
    .reg_wdata      (reg_wdata),
    .ch_clk         (ch_clk),
    .ch_rst         (ch_rst),
    .ring_rst_ch    (ring_rst_ch),
    .scan_en        (scan_en),
    .filt_cfg       (filt_cfg),
    .seq_cfg        (seq_cfg),
    .capture_on     (capture_on),
    .commit         (commit),
    .capture        (capture),
    .lnk_idle       (lnk_idle),
    .link_ready     (link_ready),
    .marker_pending (marker_pending),
    .cnt_admitted   (cnt_admitted),
    .cnt_refused    (cnt_refused),
    .seq_stage      (seq_stage)
  );

endmodule
