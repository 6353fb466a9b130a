// Self-checking testbench of mtc_top
`timescale 1ns/1ps

module mtc_top_tb;
  import mtc_trace_pkg::*;

  localparam int NCH = 4;
  // send times of the preset sweep's last word, in cycles from its fixed point
  localparam int SWEEP_LATE = 26;
  localparam int SWEEP_EARLY = -15;
  localparam int TOP = 4;
  localparam int FAST_RESET_CYCLES = 57;
  localparam int STATUS_SEQ = 1;
  localparam real RING_HALF_NS = 5.0;
  localparam real NEVER_NS = 1.0e30;

  // settings of the run
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.714;
  real half_ns = 0.357;
  real ring_phase_ns = 1.0;

  // clocks and pins
  logic cap_clk = 1'b0;
  logic [NCH-1:0] ch_clk = '0;
  logic ring_clk = 1'b0;
  longint cyc = 0;
  longint ring_cyc = 0;

  logic cap_rst_n = 1'b0;
  logic [NCH-1:0] ch_rst_n = '0;
  logic ring_rst_n = 1'b0;
  logic [NCH-1:0] tap_sc0_valid = '0;
  logic [NCH-1:0] tap_sc1_valid = '0;
  logic [63:0] tap_sc0_cmd [NCH];
  logic [63:0] tap_sc1_cmd [NCH];
  logic [NCH-1:0] xtrig_in = '0;
  logic [NCH-1:0] xtrig_out;
  logic rd_valid;
  logic rd_ready = 1'b0;
  logic [255:0] rd_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // the bench's class reads copies of the outputs
  wire [NCH-1:0] xtrig_out_w;
  wire rd_valid_w;
  wire [255:0] rd_data_w;
  wire ring_out_valid_w;
  wire [15:0] ring_out_data_w;
  always_comb begin
    xtrig_out = xtrig_out_w;
    rd_valid = rd_valid_w;
    rd_data = rd_data_w;
    ring_out_valid = ring_out_valid_w;
    ring_out_data = ring_out_data_w;
  end

  mtc_top dut (
    .cap_clk(cap_clk), .cap_rst_n(cap_rst_n),
    .ch_clk0(ch_clk[0]), .ch_rst_n0(ch_rst_n[0]),
    .ch_clk1(ch_clk[1]), .ch_rst_n1(ch_rst_n[1]),
    .ch_clk2(ch_clk[2]), .ch_rst_n2(ch_rst_n[2]),
    .ch_clk3(ch_clk[3]), .ch_rst_n3(ch_rst_n[3]),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .tap0_sc0_valid(tap_sc0_valid[0]), .tap0_sc0_cmd(tap_sc0_cmd[0]),
    .tap0_sc1_valid(tap_sc1_valid[0]), .tap0_sc1_cmd(tap_sc1_cmd[0]),
    .tap1_sc0_valid(tap_sc0_valid[1]), .tap1_sc0_cmd(tap_sc0_cmd[1]),
    .tap1_sc1_valid(tap_sc1_valid[1]), .tap1_sc1_cmd(tap_sc1_cmd[1]),
    .tap2_sc0_valid(tap_sc0_valid[2]), .tap2_sc0_cmd(tap_sc0_cmd[2]),
    .tap2_sc1_valid(tap_sc1_valid[2]), .tap2_sc1_cmd(tap_sc1_cmd[2]),
    .tap3_sc0_valid(tap_sc0_valid[3]), .tap3_sc0_cmd(tap_sc0_cmd[3]),
    .tap3_sc1_valid(tap_sc1_valid[3]), .tap3_sc1_cmd(tap_sc1_cmd[3]),
    .xtrig0_in(xtrig_in[0]), .xtrig0_out(xtrig_out_w[0]),
    .xtrig1_in(xtrig_in[1]), .xtrig1_out(xtrig_out_w[1]),
    .xtrig2_in(xtrig_in[2]), .xtrig2_out(xtrig_out_w[2]),
    .xtrig3_in(xtrig_in[3]), .xtrig3_out(xtrig_out_w[3]),
    .rd_valid(rd_valid_w), .rd_ready(rd_ready), .rd_data(rd_data_w),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid_w), .ring_out_data(ring_out_data_w),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  `include "mtc_ring_host.svh"

  localparam int RNG_CTRL = NCH;
  localparam int RNG_LOCK = NCH + 1;
  localparam int RNG_READ = NCH + 2;
  localparam int RD_READY = 0;
  localparam int RD_STALL = 1;
  localparam int RD_RANDOM = 2;
  localparam int RD_BURSTY = 3;
  localparam int RD_TOGGLE = 4;
  localparam int RD_COUNT = 5;
  localparam int M_IDLE = 0;
  localparam int M_SAT = 1;
  localparam int M_LIGHT = 2;
  localparam int M_ABS = 3;
  localparam int M_SAME = 4;
  localparam int M_RAND = 5;
  localparam int M_LOCK = 6;
  localparam int M_SC0 = 7;
  localparam int M_PROBE = 8;
  localparam int M_KEYS = 9;
  localparam int M_FULL = 10;
  localparam int M_SHORT = 11;
  localparam int M_FAR = 12;

  bit batch_req = 0;
  bit batch_live = 0;
  real batch_entry_ns = -1.0;
  longint batch_entry_cyc[$];
  bit [17:0] ring_script[$];
  bit [17:0] ring_step;
  int retry_node;
  int retry_addr;
  bit [15:0] retry_data;

  class bench;
    // random numbers, one stream per channel, one for control, one for the lockstep traffic and one for the reader
    bit [63:0] rng_state [NCH + 3];

    function bit [31:0] rnd(int s);
      bit [63:0] x = rng_state[s];
      x ^= x << 13;
      x ^= x >> 7;
      x ^= x << 17;
      rng_state[s] = x;
      return x[63:32];
    endfunction

    function int unsigned urange(int s, int unsigned n);
      return rnd(s) % n;
    endfunction

    function bit chance(int s, int unsigned pct);
      return (rnd(s) % 100) < pct;
    endfunction

    // configuration model

    typedef struct packed {
      bit [31:0] mask_a;
      bit [15:0] count_a;
      bit [31:0] mask_b;
      bit [15:0] count_b;
      bit [4:0] action;
    } seq_t;

    int unsigned num_filters = 24;
    trace_filter_t flt_sh [NCH][28];
    trace_filter_t flt_lv [NCH][28];
    seq_t seq_sh [NCH][4];
    seq_t seq_lv [NCH][4];
    bit ctrl_sh [NCH];
    bit ctrl_lv [NCH];
    int seq_stage [NCH][4];
    int unsigned seq_cnt [NCH][4];
    bit [15:0] xmap_sh [4];
    bit [15:0] xmap_lv [4];
    bit [63:0] tsp_sh = '0;

    // capture state and its history
    bit cap_on [NCH];
    longint cap_change_e [NCH][$];
    bit cap_change_on [NCH][$];
    int epoch [NCH];
    bit start_fuzzy [NCH];
    longint fuzzy_start_e [NCH];

    // expected sequencer outputs
    bit xo_exp [NCH][longint];
    bit [3:0] td_sched [NCH][longint];
    bit xo_check [NCH];

    function int hop_of(int node);
      return node == TOP ? 2 : (node < 2 ? node : (node < TOP ? node + 1 : node));
    endfunction

    function void clear_live(int n);
      ctrl_lv[n] = 0;
      for (int i = 0; i < 28; i++) flt_lv[n][i] = '0;
      for (int j = 0; j < 4; j++) begin
        seq_lv[n][j] = '0;
        seq_stage[n][j] = 0;
        seq_cnt[n][j] = 0;
      end
    endfunction

    function void clear_shadow(int n);
      for (int i = 0; i < 28; i++) flt_sh[n][i] = '0;
      for (int j = 0; j < 4; j++) seq_sh[n][j] = '0;
      ctrl_sh[n] = 0;
    endfunction

    function void set_capture(int n, longint e, bit on);
      if (on == cap_on[n]) return;
      cap_on[n] = on;
      cap_change_e[n].push_back(e);
      cap_change_on[n].push_back(on);
      if (on) epoch[n]++;
    endfunction

    function bit capture_at(int n, longint e);
      bit on = 0;
      foreach (cap_change_e[n][i])
        if (cap_change_e[n][i] <= e) on = cap_change_on[n][i];
      return on;
    endfunction

    // shadow registers follow every acknowledged write
    function void shadow_write(int node, int addr, bit [15:0] d);
      if (node == TOP) begin
        if (addr >= 'h10 && addr < 'h14) xmap_sh[addr - 'h10] = d;
        if (addr >= 'h4 && addr < 'h8) tsp_sh[16 * (addr - 4) +: 16] = d;
        return;
      end
      if (addr == 1) ctrl_sh[node] = d[0];
      if (addr >= 'h40 && addr < 'h60) begin
        int j = (addr - 'h40) / 8;
        case ((addr - 'h40) % 8)
          0: seq_sh[node][j].mask_a[15:0] = d;
          1: seq_sh[node][j].mask_a[31:16] = d;
          2: seq_sh[node][j].count_a = d;
          3: seq_sh[node][j].mask_b[15:0] = d;
          4: seq_sh[node][j].mask_b[31:16] = d;
          5: seq_sh[node][j].count_b = d;
          6: seq_sh[node][j].action = d[4:0];
          default: ;
        endcase
      end
      if (addr >= 'h100 && addr < 'h100 + 16 * 28) begin
        int i = (addr - 'h100) / 16;
        case ((addr - 'h100) % 16)
          0: flt_sh[node][i].addr_lo[15:0] = d;
          1: flt_sh[node][i].addr_lo[31:16] = d;
          2: flt_sh[node][i].addr_lo[34:32] = d[2:0];
          3: flt_sh[node][i].addr_hi[15:0] = d;
          4: flt_sh[node][i].addr_hi[31:16] = d;
          5: flt_sh[node][i].addr_hi[34:32] = d[2:0];
          6: flt_sh[node][i].tag_lo = d;
          7: flt_sh[node][i].tag_hi = d;
          8: flt_sh[node][i].opmask[15:0] = d;
          9: flt_sh[node][i].opmask[31:16] = d;
          10: begin
            flt_sh[node][i].enable = d[0];
            flt_sh[node][i].sc_enable = d[2:1];
          end
          default: ;
        endcase
      end
    endfunction

    // value that a read of a shadow register gives
    function bit [15:0] shadow_value(int node, int addr);
      if (node == TOP) begin
        if (addr >= 'h10 && addr < 'h14) return xmap_sh[addr - 'h10];
        if (addr >= 'h4 && addr < 'h8) return tsp_sh[16 * (addr - 4) +: 16];
        return 0;
      end
      if (addr == 1) return {15'b0, ctrl_sh[node]};
      if (addr >= 'h40 && addr < 'h60) begin
        int j = (addr - 'h40) / 8;
        case ((addr - 'h40) % 8)
          0: return seq_sh[node][j].mask_a[15:0];
          1: return seq_sh[node][j].mask_a[31:16];
          2: return seq_sh[node][j].count_a;
          3: return seq_sh[node][j].mask_b[15:0];
          4: return seq_sh[node][j].mask_b[31:16];
          5: return seq_sh[node][j].count_b;
          6: return {11'b0, seq_sh[node][j].action};
          default: return {14'b0, 2'(seq_stage[node][j])};
        endcase
      end
      if (addr >= 'h100) begin
        int i = (addr - 'h100) / 16;
        case ((addr - 'h100) % 16)
          0: return flt_sh[node][i].addr_lo[15:0];
          1: return flt_sh[node][i].addr_lo[31:16];
          2: return {13'b0, flt_sh[node][i].addr_lo[34:32]};
          3: return flt_sh[node][i].addr_hi[15:0];
          4: return flt_sh[node][i].addr_hi[31:16];
          5: return {13'b0, flt_sh[node][i].addr_hi[34:32]};
          6: return flt_sh[node][i].tag_lo;
          7: return flt_sh[node][i].tag_hi;
          8: return flt_sh[node][i].opmask[15:0];
          9: return flt_sh[node][i].opmask[31:16];
          10: return {13'b0, flt_sh[node][i].sc_enable, flt_sh[node][i].enable};
          default: return 0;
        endcase
      end
      return 0;
    endfunction

    // expected trace and its matching

    typedef struct {
      longint e;
      bit sc;
      bit [63:0] cmd;
      int epoch;
      bit vanish;
    } entry_t;

    entry_t expq [NCH][$];
    int unsigned traced_since_reset [NCH];
    int unsigned matched_since_reset [NCH];
    int unsigned marked_since_reset [NCH];
    bit clean_since_reset [NCH];
    int unsigned records_total [NCH];
    int unsigned markers_total [NCH];
    longint vanish_until [NCH];

    // Timestamp of tap edge e is e + ts_off. The top's synchronized reset ends at the second edge
    // after cap_rst_n rises (sync_end_e), and a command registered k cycles later carries k - 1, so
    // every tap edge up to sync_end_e + 1 carries 0.
    bit ts_off_known = 0;
    bit [63:0] ts_off;
    longint sync_end_e = 0;
    bit ts_first = 0;
    bit preset_learn = 0;
    bit [63:0] preset_value;
    longint preset_write_e;

    bit mk_pend [NCH];
    longint watch_e [NCH] = '{default: -1};
    longint fuzzy_e [NCH][$];
    longint first_e [NCH] = '{default: -1};
    bit [63:0] mk_ts [NCH];
    int unsigned mk_count [NCH];
    trace_coder coder [NCH];
    int coder_epoch [NCH];

    function void push_entry(int n, longint e, bit sc, bit [63:0] c);
      entry_t x;
      x.e = e;
      x.sc = sc;
      x.cmd = c;
      x.epoch = epoch[n];
      x.vanish = e < vanish_until[n];
      if (e == cap_rise_e + 1) rise_traced[n] = 1;
      expq[n].push_back(x);
      traced_since_reset[n]++;
      if (start_fuzzy[n]) fuzzy_e[n].push_back(e);
    endfunction

    function void mark_vanish(int n, longint upto);
      foreach (expq[n][i])
        if (expq[n][i].e < upto) expq[n][i].vanish = 1;
      if (vanish_until[n] < upto) vanish_until[n] = upto;
    endfunction

    function longint ts_to_e(bit [63:0] ts);
      return longint'(ts - ts_off);
    endfunction

    // entries before (e, sc) leave the queue; returns the number of them that had to appear
    function void skip_before(int n, longint e, bit sc, output int unsigned must, output int unsigned all);
      must = 0;
      all = 0;
      while (expq[n].size() > 0 && (expq[n][0].e < e || (expq[n][0].e == e && expq[n][0].sc < sc))) begin
        if (!expq[n][0].vanish) must++;
        all++;
        void'(expq[n].pop_front());
      end
    endfunction

    // next_e is the cycle of the record that follows, which a timestamp of 0 after a top reset leaves open
    function void settle_marker(int n, bit [63:0] next_ts, bit have_next, longint next_e = 0);
      int unsigned must, all, lo, hi;
      longint te = have_next && next_ts == mk_ts[n] ? next_e : ts_to_e(mk_ts[n]);
      if (!mk_pend[n]) return;
      mk_pend[n] = 0;
      if (!have_next || next_ts != mk_ts[n]) begin
        if (capture_at(n, te) && !start_fuzzy[n] && (te < ch_fall_e[n] - 200 || te > ch_fall_e[n]))
          trace_fail($sformatf("ch%0d marker at cycle %0d (ts %0d) stands alone while capture is on", n, te, mk_ts[n]));
        if (have_next && next_ts < mk_ts[n])
          trace_fail($sformatf("ch%0d record ts %0d after marker ts %0d", n, next_ts, mk_ts[n]));
      end
      skip_before(n, te, 0, must, all);
      lo = must > 65535 ? 65535 : must;
      hi = all > 65535 ? 65535 : all;
      if (mk_count[n] < lo || mk_count[n] > hi)
        trace_fail($sformatf("ch%0d marker at cycle %0d counts %0d refused, expected %0d (up to %0d with reset losses)",
                             n, te, mk_count[n], lo, hi));
      if (te >= ch_fall_e[n]) marked_since_reset[n] += mk_count[n];
    endfunction

    function bit same_bits(bitq_t a, bitq_t b);
      if (a.size() != b.size()) return 0;
      foreach (a[i]) if (a[i] != b[i]) return 0;
      return 1;
    endfunction

    function void settle_lone_markers();
      for (int n = 0; n < NCH; n++) if (mk_pend[n]) settle_marker(n, 0, 0);
    endfunction

    function void on_record(int n, trace_rec r);
      int unsigned must, all;
      longint e;
      trace_rec ref_rec;
      if (r.kind == REC_MARKER) begin
        if (mk_pend[n]) settle_marker(n, r.ts, 1, ts_to_e(r.ts));
        mk_pend[n] = 1;
        mk_ts[n] = r.ts;
        mk_count[n] = r.count;
        markers_total[n]++;
        return;
      end
      records_total[n]++;
      if (!ts_off_known) learn_offset(n, r);
      else if (ts_first && r.ts != 0) check_reset_ts(n, r);
      e = ts_to_e(r.ts);
      if (r.ts == 0 && cap_fall_e >= 0) begin
        for (int i = 0; i < expq[n].size() && expq[n][i].e <= e; i++)
          if (expq[n][i].vanish && expq[n][i].sc == r.sc && expq[n][i].cmd == r.cmd) begin
            e = expq[n][i].e;
            break;
          end
      end
      if (rise_first[n]) check_first_credit(n, e);
      if (mk_pend[n]) settle_marker(n, r.ts, 1, e);
      skip_before(n, e, r.sc, must, all);
      if (must > 0)
        trace_fail($sformatf("ch%0d %0d traced commands before cycle %0d are missing with no marker", n, must, e));
      if (expq[n].size() == 0 || expq[n][0].e != e || expq[n][0].sc != r.sc || expq[n][0].cmd != r.cmd) begin
        if (expq[n].size() == 0)
          trace_fail($sformatf("ch%0d unexpected %s (cycle %0d): nothing traced is left", n, r.show(), e));
        else
          trace_fail($sformatf("ch%0d %s (cycle %0d) where cycle %0d sc%0d cmd %h was traced", n, r.show(), e,
                               expq[n][0].e, expq[n][0].sc, expq[n][0].cmd));
        return;
      end
      if (expq[n][0].epoch != coder_epoch[n]) begin
        coder[n].clear();
        coder_epoch[n] = expq[n][0].epoch;
      end
      ref_rec = coder[n].code_cmd(r.sc, r.cmd, r.ts);
      if (!same_bits(ref_rec.bits, r.bits))
        trace_fail($sformatf("ch%0d %s coded as %0d bits, the reference codes %s", n, r.show(), r.bits.size(),
                             ref_rec.show()));
      if (watch_e[n] >= 0 && first_e[n] < 0 && e > watch_e[n]) first_e[n] = e;
      void'(expq[n].pop_front());
      if (e >= ch_fall_e[n]) matched_since_reset[n]++;
    endfunction

    // After cap_rst_n rises at edge R the top acts from edge R + 2 and sends the first credit after edge R + 3.
    // The partition registers it at edge R + 4 and admits from the next decision on, at edge t + 5 for
    // tap cycle t. So commands up to tap cycle R are refused, and a command of R + 1 is the first admitted.
    bit rise_first [NCH];
    bit rise_traced [NCH];

    function void check_first_credit(int n, longint e);
      rise_first[n] = 0;
      if (e <= cap_rise_e)
        trace_fail($sformatf("ch%0d command of tap cycle %0d admitted before the first credit after cap_rst_n rose at %0d",
                             n, e, cap_rise_e));
      else if (rise_traced[n] && e != cap_rise_e + 1)
        trace_fail($sformatf("ch%0d first record after cap_rst_n rose at %0d is from tap cycle %0d, not %0d", n, cap_rise_e,
                             e, cap_rise_e + 1));
    endfunction

    // the first record after a preset fixes the timestamp offset
    function void learn_offset(int n, trace_rec r);
      for (int i = 0; i < expq[n].size() && i < 256; i++)
        if (expq[n][i].sc == r.sc && expq[n][i].cmd == r.cmd) begin
          bit [63:0] gain = r.ts - preset_value;
          ts_off = r.ts - 64'(expq[n][i].e);
          ts_off_known = 1;
          ts_first = 0;
          preset_learn = 0;
          if (gain > 64'(expq[n][i].e - preset_write_e))
            trace_fail($sformatf("ts %0d at cycle %0d is not a preset to %0d after cycle %0d", r.ts, expq[n][i].e,
                                 preset_value, preset_write_e));
          return;
        end
      trace_fail($sformatf("ch%0d first %s matches nothing traced", n, r.show()));
    endfunction

    // The first record with a nonzero timestamp after a top reset. Commands traced before the reset
    // can still fill the queue when the taps were quiet since, so the search starts after them.
    function void check_reset_ts(int n, trace_rec r);
      int first = 0;
      ts_first = 0;
      while (first < expq[n].size() && expq[n][first].e < cap_fall_e) first++;
      for (int i = first; i < expq[n].size() && i < first + 256; i++)
        if (expq[n][i].sc == r.sc && expq[n][i].cmd == r.cmd) begin
          longint k = expq[n][i].e - sync_end_e;
          $display("ch%0d tap edge %0d, %0d cycles after the top's synchronized reset ends at edge %0d, carries timestamp %0d",
                   n, expq[n][i].e, k, sync_end_e, r.ts);
          if (r.ts != 64'(k - 1))
            trace_fail($sformatf("ch%0d command of tap edge %0d carries timestamp %0d, expected %0d", n, expq[n][i].e,
                                 r.ts, k - 1));
          return;
        end
      trace_fail($sformatf("ch%0d first %s after the top reset matches nothing traced", n, r.show()));
    endfunction


    trace_decoder dec [NCH];

    // readout: beats, lines, words and their order

    typedef struct {
      int ch;
      longint id;
    } ring_word_t;

    ring_word_t order_q[$];
    bit [63:0] word_ts [NCH][longint];
    bit word_lost [NCH][longint];
    bit order_have_last = 0;
    int unsigned order_ties = 0;
    bit [63:0] order_last_ts;
    int order_last_ch;

    int rd_mode = 0;
    int rd_burst = 0;
    int rd_pct = 60;
    int rd_phase = 0;
    int rd_budget = 0;
    bit rd_checks = 0;
    bit rd_ready_in_reset = 0;
    int unsigned beats_dropped = 0;
    int unsigned hold_cycles = 0;
    int unsigned hold_max = 0;
    bit drain_watch = 0;
    int unsigned drain_len = 0;
    int unsigned backlog_beats = 0;
    int unsigned backlog_cycles = 0;
    int unsigned backlog_gaps = 0;
    longint backlog_first_gap = -1;
    longint first_beat_after_reset = -1;
    longint col3_tap_e = -1;
    longint col3_rise = -1;
    bit rd_hold = 0;
    bit [255:0] rd_hold_data;
    bit rd_prev_valid = 0;
    bit want_second = 0;
    int beat_parity = 0;
    bit [127:0] line_words [4];
    longint line_rise = -1;
    longint offer_start = -1;
    int unsigned beats_taken = 0;
    int unsigned words_read = 0;
    int unsigned nulls_read = 0;
    int unsigned lines_read = 0;
    longint last_word_cyc = 0;

    // Latency and flush samples come from lone commands with the reader idle and rd_ready high.
    // rd_valid then rises 3 edges after the line's last word is written, which gives the write edge.
    bit lat_on = 0;
    int lat_min = 1000;
    int lat_max = -1;
    int lat_samples = 0;
    int flush_samples = 0;


    function void new_stream();
      for (int n = 0; n < NCH; n++) begin
        dec[n] = new($sformatf("ch%0d", n), n, 0, 0);
        coder[n].clear();
        mk_pend[n] = 0;
      end
      order_q.delete();
      for (int n = 0; n < NCH; n++) begin
        word_ts[n].delete();
        word_lost[n].delete();
      end
      order_have_last = 0;
      beat_parity = 0;
      want_second = 0;
    endfunction

    function void drain_order();
      while (order_q.size() > 0) begin
        ring_word_t h = order_q[0];
        if (word_ts[h.ch].exists(h.id)) begin
          bit [63:0] t = word_ts[h.ch][h.id];
          if (order_have_last && (t < order_last_ts || (t == order_last_ts && h.ch < order_last_ch)))
            trace_fail($sformatf("ring word of ch%0d ts %0d follows ch%0d ts %0d", h.ch, t, order_last_ch, order_last_ts));
          if (order_have_last && t == order_last_ts && h.ch != order_last_ch) order_ties++;
          order_have_last = 1;
          order_last_ts = t;
          order_last_ch = h.ch;
          word_ts[h.ch].delete(h.id);
        end else if (word_lost[h.ch].exists(h.id)) begin
          word_lost[h.ch].delete(h.id);
        end else return;
        void'(order_q.pop_front());
      end
    endfunction

    // returns the tap edge of the record at bit 0 of the word, or -1
    function longint take_word(bit [127:0] w, int col, longint rise);
      ring_word_t rw;
      int n = w[127:126];
      longint tap_e = -1;
      bit [63:0] tap_ts;
      if (w[125:119] == 7'd126) begin
        if (w != {2'b00, 7'd126, 119'b0}) trace_fail($sformatf("malformed null word %h", w));
        return -1;
      end
      if (w[125:119] > 7'd116 && w[125:119] != 7'd127)
        trace_fail($sformatf("word %h has offset field %0d", w, w[125:119]));
      rw.ch = n;
      rw.id = dec[n].words;
      dec[n].put_word(w);
      order_q.push_back(rw);
      while (dec[n].ts_word_id.size() > 0) begin
        longint id = dec[n].ts_word_id.pop_front();
        bit [63:0] t = dec[n].ts_word.pop_front();
        word_ts[n][id] = t;
        if (id == rw.id && w[125:119] == 0 && ts_off_known) begin
          tap_e = ts_to_e(t);
          tap_ts = t;
        end
      end
      while (dec[n].lost_word_id.size() > 0) word_lost[n][dec[n].lost_word_id.pop_front()] = 1;
      while (dec[n].out.size() > 0) on_record(n, dec[n].out.pop_front());
      drain_order();
      if (lat_on && col == 3 && rise >= 0 && tap_e >= 0) begin
        int lat = int'(rise - 3 - tap_e);
        if (lat_samples == 0)
          $display("latency: ch%0d word at column 3 starts with a record of timestamp %0d, registered at tap edge %0d; rd_valid rises at edge %0d, so the word is written at edge %0d - 3 = %0d, %0d - %0d = %0d cycles after the tap",
                   n, tap_ts, tap_e, rise, rise, rise - 3, rise - 3, tap_e, lat);
        lat_samples++;
        if (lat < lat_min) lat_min = lat;
        if (lat > lat_max) lat_max = lat;
      end
      return tap_e;
    endfunction

    // A partial line is closed with null words from edge w + 65, one a cycle, after its last word at
    // edge w. With the latency of the samples, a lone word that ends a line gives the rd_valid edge.
    function void check_flush(int first_null, longint last_tap_e, longint rise);
      longint w = last_tap_e + lat_max;
      longint expect_rise = w + 65 + (3 - first_null) + 3;
      if (!lat_on || lat_samples == 0 || lat_min != lat_max || last_tap_e < 0 || rise < 0) return;
      if (flush_samples == 0)
        $display("flush: last word (column %0d) from tap edge %0d written at edge %0d + %0d = %0d, nulls from edge %0d, rd_valid expected at edge %0d, seen at %0d",
                 first_null - 1, last_tap_e, last_tap_e, lat_max, w, w + 65, expect_rise, rise);
      flush_samples++;
      if (rise != expect_rise)
        trace_fail($sformatf("line closed after a last word written at edge %0d: rd_valid rises at edge %0d, expected %0d", w,
                             rise, expect_rise));
    endfunction

    // Ring writes of the solo run. With the reader idle, rd_valid rises 3 edges after the write of
    // a line's last word, so consecutive lines that rise 4 cycles apart were written one word a cycle.
    bit solo_on = 0;
    longint solo_writes[$];
    int unsigned solo_unseen = 0;
    int unsigned solo_foreign = 0;

    function void solo_line(longint rise);
      for (int col = 0; col < 4; col++)
        if (line_words[col][125:119] == 7'd126 || line_words[col][127:126] != 2'd0) solo_foreign++;
      if (rise < 0) solo_unseen++;
      else solo_writes.push_back(rise - 3);
    endfunction

    function void take_line(longint rise);
      bit seen_null = 0;
      if (solo_on) solo_line(rise);
      for (int col = 0; col < 4; col++) begin
        bit is_null = line_words[col][125:119] == 7'd126;
        if (is_null && col == 0) trace_fail("line begins with a null word");
        if (!is_null && seen_null) trace_fail($sformatf("word after a null word in column %0d", col));
        seen_null |= is_null;
        if (is_null) nulls_read++;
        else words_read++;
      end
      lines_read++;
      for (int col = 0; col < 4; col++) begin
        longint tap_e = take_word(line_words[col], col, rise);
        bit next_null = col < 3 && line_words[col + 1][125:119] == 7'd126;
        if (col == 3) begin
          col3_tap_e = tap_e;
          col3_rise = rise;
        end
        if (next_null && line_words[col][125:119] != 7'd126) check_flush(col + 1, tap_e, rise);
      end
    endfunction

    function bit choose_ready();
      case (rd_mode)
        RD_READY: return 1;
        RD_STALL: return 0;
        RD_RANDOM: return chance(RNG_READ, rd_pct);
        RD_TOGGLE: return cyc % 2 == rd_phase;
        RD_COUNT: return rd_budget > 0;
        default: begin
          if (rd_burst == 0) rd_burst = 1 + urange(RNG_READ, 40);
          rd_burst--;
          return (cyc / 37) % 3 != 0;
        end
      endcase
    endfunction

    bit cap_resetting = 0;
    longint cap_fall_e = -1000;
    longint cap_rise_e = -1000;

    function void readout_step();
      bit v = rd_valid;
      bit [255:0] d = rd_data;
      bit take;
      if (rd_checks) begin
        if ($isunknown(v)) trace_fail("rd_valid unknown");
        if (cyc >= cap_fall_e + 3 && cyc <= cap_rise_e + 2 && v === 1'b1)
          trace_fail("rd_valid high while the top is in reset");
        // the ring restarts empty, so no line can be readable this soon
        if (cap_resetting && cyc > cap_rise_e + 2 && v === 1'b1)
          trace_fail($sformatf("rd_valid high %0d cycles after cap_rst_n rose", cyc - cap_rise_e));
        if (rd_hold && !cap_resetting && (v !== 1'b1 || d !== rd_hold_data))
          trace_fail("readout beat changed while rd_ready was low");
        if (want_second && !cap_resetting && v !== 1'b1)
          trace_fail("second beat of a line not offered in the cycle after the first");
        if (v === 1'b1 && $isunknown(d)) trace_fail("rd_data unknown while rd_valid is high");
      end
      if (v === 1'b1 && !rd_prev_valid) offer_start = cyc;
      rd_prev_valid = v === 1'b1;
      pin_ready = !rd_checks || cap_resetting && !rd_ready_in_reset ? 1'b0 : choose_ready();
      take = v === 1'b1 && pin_ready && rd_checks;
      rd_hold = v === 1'b1 && !pin_ready;
      rd_hold_data = d;
      want_second = 0;
      if (rd_hold && !cap_resetting) begin
        hold_cycles++;
        if (hold_cycles > hold_max) hold_max = hold_cycles;
      end else hold_cycles = 0;
      if (drain_watch && !take) drain_watch = 0;
      if (drain_watch) drain_len++;

      // drain window
      if (backlog_beats > 0 && (take || backlog_cycles > 0)) begin
        backlog_cycles++;
        if (take) backlog_beats--;
        else begin
          backlog_gaps++;
          if (backlog_first_gap < 0) backlog_first_gap = cyc + 1;
        end
      end

      if (!take) return;
      if (rd_mode == RD_COUNT) rd_budget--;
      // a beat handed over while the reset reaches the readout belongs to the stream that it ended
      if (cap_resetting) begin
        beats_dropped++;
        return;
      end
      if (first_beat_after_reset < 0) first_beat_after_reset = cyc + 1;
      beats_taken++;
      last_word_cyc = cyc;
      if (beat_parity == 0) begin
        line_words[0] = d[127:0];
        line_words[1] = d[255:128];
        line_rise = offer_start;
        beat_parity = 1;
        want_second = 1;
      end else begin
        line_words[2] = d[127:0];
        line_words[3] = d[255:128];
        beat_parity = 0;
        take_line(line_rise);
      end
      offer_start = -1;
    endfunction

    // taps, triggers and the per-cycle model


    int mode [NCH];
    bit lone_req [NCH];
    bit [63:0] lone_cmd [NCH];
    longint lone_e [NCH];
    bit xt_req [NCH];
    longint xt_e [NCH];
    bit quiet [NCH];
    bit in_ch_reset [NCH] = '{default: 1'b1};
    longint ch_fall_e [NCH];
    longint ch_rise_e [NCH];
    real ch_rise_ns [NCH];
    bit [5:0] bank_pool [NCH][2][4];
    bit [17:0] gen_row [NCH][128];
    bit [15:0] gen_tag [NCH][128];
    bit lock_v;
    bit [63:0] lock_c;
    int light_phase = 0;
    int far_pct = 100;

    function bit [4:0] gen_opcode(int s);
      return chance(s, 6) ? 5'd0 : 5'(1 + urange(s, 31));
    endfunction

    function bit [15:0] gen_tagval(int s);
      return 16'h0080 + 16'(urange(s, 512));
    endfunction

    // Every random draw is a statement of its own, because the order in which a simulator
    // evaluates the operands or arguments of one expression is not defined.

    function bit [7:0] gen_flags(int s, int pct);
      bit [7:0] f = 8'h00;
      if (chance(s, pct)) f = 8'(1 + urange(s, 255));
      return f;
    endfunction

    // a command that usually codes as a short delta record
    function bit [63:0] gen_near(int s, int n, bit sc);
      bit [5:0] ba = bank_pool[n][sc][urange(s, 4)];
      bit [6:0] key = {sc, ba};
      int r = urange(s, 100);
      bit [4:0] opcode;
      bit [10:0] col;
      if (r >= 92) gen_row[n][key] = 18'(rnd(s));
      else if (r >= 70) gen_row[n][key] = gen_row[n][key] + 18'(int'(urange(s, 41)) - 20);
      if (chance(s, 15)) gen_tag[n][key] = gen_tagval(s);
      opcode = gen_opcode(s);
      col = 11'(rnd(s));
      return make_cmd(opcode, ba, gen_row[n][key], col, gen_tag[n][key], gen_flags(s, 12));
    endfunction

    // a command that codes as a delta record of at most 51 bits once its bank has a record: the tag
    // stays and the row moves by at most 20
    function bit [63:0] gen_short(int s, int n, bit sc);
      bit [5:0] ba = bank_pool[n][sc][urange(s, 4)];
      bit [6:0] key = {sc, ba};
      bit [4:0] opcode = 5'(1 + urange(s, 31));
      bit [10:0] col = 11'(rnd(s));
      if (chance(s, 25)) gen_row[n][key] = gen_row[n][key] + 18'(int'(urange(s, 41)) - 20);
      return make_cmd(opcode, ba, gen_row[n][key], col, gen_tag[n][key], gen_flags(s, 12));
    endfunction

    // a command with long fields, on one bank of each subchannel
    function bit [63:0] gen_same(int s, int n, bit sc);
      bit [5:0] ba = bank_pool[n][sc][0];
      bit [6:0] key = {sc, ba};
      bit [4:0] opcode;
      bit [10:0] col;
      if (chance(s, 40)) gen_row[n][key] = 18'(rnd(s));
      else gen_row[n][key] = gen_row[n][key] + 18'(int'(urange(s, 201)) - 100);
      if (chance(s, 50)) gen_tag[n][key] = gen_tagval(s);
      opcode = 5'(1 + urange(s, 31));
      col = 11'(rnd(s));
      return make_cmd(opcode, ba, gen_row[n][key], col, gen_tag[n][key], gen_flags(s, 50));
    endfunction

    function bit [63:0] gen_far(int s);
      bit [4:0] opcode = gen_opcode(s);
      bit [5:0] ba = 6'(rnd(s));
      bit [17:0] row = 18'(rnd(s));
      bit [10:0] col = 11'(rnd(s));
      bit [15:0] tag = gen_tagval(s);
      bit [7:0] flags = 8'(rnd(s));
      return make_cmd(opcode, ba, row, col, tag, flags);
    endfunction

    function bit [63:0] gen_noise(int s);
      bit [63:0] c;
      c[63:32] = rnd(s);
      c[31:0] = rnd(s);
      return c;
    endfunction

    // Probes walk the filters in turn, each with one field at or just past a bound of that filter.
    // Kind 9 uses a subchannel that the filter leaves disabled when there is one.
    int unsigned probe_k [NCH];

    function bit [63:0] gen_probe(int n, output bit sc);
      int i = probe_k[n] % num_filters;
      int kind = (probe_k[n] / num_filters) % 12;
      trace_filter_t f = flt_lv[n][i];
      bit [34:0] addr;
      bit [15:0] tag;
      bit [4:0] opcode;
      bit [7:0] flags;
      probe_k[n]++;
      addr = f.addr_lo + 35'(urange(n, 32'(f.addr_hi - f.addr_lo) + 1));
      tag = f.tag_lo + 16'(urange(n, 32'(f.tag_hi - f.tag_lo) + 1));
      opcode = 5'(urange(n, 32));
      for (int k = 0; k < 64 && !f.opmask[opcode]; k++) opcode = 5'(urange(n, 32));
      flags = 8'(rnd(n));
      sc = kind % 2;
      if (!f.sc_enable[sc]) sc = !sc;
      case (kind)
        0: addr = f.addr_lo;
        1: addr = f.addr_hi;
        2: addr = f.addr_lo - 1;
        3: addr = f.addr_hi + 1;
        4: tag = f.tag_lo;
        5: tag = f.tag_hi;
        6: tag = f.tag_lo - 1;
        7: tag = f.tag_hi + 1;
        8: for (int k = 0; k < 64 && f.opmask[opcode]; k++) opcode = 5'(urange(n, 32));
        9: if (f.sc_enable != 2'b11) sc = !f.sc_enable[0] ? 0 : 1;
        default: ;
      endcase
      return {opcode, addr, tag, flags};
    endfunction

    // Every bank key of one subchannel in turn on one row, so that each key is coded against its own entry
    // 128 cycles back. One subchannel at a time keeps the first, absolute pass within the link's rate.
    bit keys_sc = 0;

    function bit [63:0] gen_keys(int n, longint e);
      bit [5:0] ba = 6'(e / 2);
      bit [4:0] opcode = 5'(1 + urange(n, 31));
      bit [10:0] col = 11'(rnd(n));
      return make_cmd(opcode, ba, gen_row[n][0], col, gen_tag[n][0], 8'h00);
    endfunction

    function void gen_cycle(int n, longint e, output bit v0, output bit [63:0] c0, output bit v1,
                                      output bit [63:0] c1);
      v0 = 0;
      v1 = 0;
      c0 = gen_noise(n);
      c1 = gen_noise(n);
      case (mode[n])
        M_SAT: begin
          v0 = 1;
          v1 = 1;
          c0 = gen_near(n, n, 0);
          c1 = gen_near(n, n, 1);
        end
        M_LIGHT: if (e % 3 == light_phase) begin
          v0 = 1;
          c0 = gen_near(n, n, 0);
        end
        M_SHORT: if (e % 3 == light_phase) begin
          if ((e / 3) % 2 == 0) begin
            v0 = 1;
            c0 = gen_short(n, n, 0);
          end else begin
            v1 = 1;
            c1 = gen_short(n, n, 1);
          end
        end
        M_ABS: begin
          v0 = chance(n, 70);
          v1 = chance(n, 70);
          if (v0) c0 = gen_far(n);
          if (v1) c1 = gen_far(n);
        end
        M_FAR: begin
          v0 = chance(n, far_pct);
          v1 = chance(n, far_pct);
          if (v0) c0 = gen_far(n);
          if (v1) c1 = gen_far(n);
        end
        M_SAME: begin
          v0 = 1;
          v1 = 1;
          c0 = gen_same(n, n, 0);
          c1 = gen_same(n, n, 1);
        end
        M_RAND: begin
          v0 = chance(n, 30);
          v1 = chance(n, 30);
          if (v0) c0 = chance(n, 80) ? gen_near(n, n, 0) : gen_far(n);
          if (v1) c1 = chance(n, 80) ? gen_near(n, n, 1) : gen_far(n);
        end
        M_LOCK: begin
          v0 = lock_v;
          if (v0) c0 = lock_c;
        end
        M_SC0: begin
          v0 = 1;
          c0 = gen_near(n, n, 0);
        end
        M_PROBE: if (e % 3 == 0) begin
          bit sc;
          bit [63:0] c = gen_probe(n, sc);
          if (sc) begin
            v1 = 1;
            c1 = c;
          end else begin
            v0 = 1;
            c0 = c;
          end
        end
        M_FULL: begin
          v0 = 1;
          v1 = 1;
          c0 = chance(n, 75) ? gen_far(n) : gen_near(n, n, 0);
          c1 = chance(n, 75) ? gen_far(n) : gen_near(n, n, 1);
        end
        M_KEYS: if (e % 2 == 0) begin
          if (keys_sc) begin
            v1 = 1;
            c1 = gen_keys(n, e);
          end else begin
            v0 = 1;
            c0 = gen_keys(n, e);
          end
        end
        default: ;
      endcase
      if (lone_req[n]) begin
        lone_req[n] = 0;
        v0 = 1;
        c0 = lone_cmd[n];
        v1 = 0;
        lone_e[n] = e;
      end
    endfunction

    // one tap cycle of channel n as the partition must see it
    function void model_cycle(int n, longint e, bit v0, bit [63:0] c0, bit v1, bit [63:0] c1, bit xt);
      bit [31:0] ev = '0;
      bit sel0 = 0;
      bit sel1 = 0;
      bit fire_start = 0;
      bit fire_stop = 0;
      bit [3:0] td = td_sched[n].exists(e) ? td_sched[n][e] : 4'b0;
      if (td_sched[n].exists(e)) td_sched[n].delete(e);
      for (int i = 0; i < int'(num_filters) && i < 28 && (v0 || v1); i++) begin
        bit m0 = v0 && filter_match(flt_lv[n][i], 0, c0);
        bit m1 = v1 && filter_match(flt_lv[n][i], 1, c1);
        ev[i] = m0 | m1;
        sel0 |= m0;
        sel1 |= m1;
      end
      ev[28] = xt;
      if (quiet[n] && (sel0 || sel1 || xt || td != 0))
        trace_fail($sformatf("bench: ch%0d has events at cycle %0d while its commit is in flight", n, e));
      if (cap_on[n]) begin
        if (sel0) push_entry(n, e, 0, c0);
        if (sel1) push_entry(n, e, 1, c1);
      end
      for (int j = 0; j < 4; j++) begin
        bit [31:0] evj = ev;
        bit fire = 0;
        evj[29] = td[j];
        case (seq_stage[n][j])
          0: if ((evj & seq_lv[n][j].mask_a) != 0) begin
            seq_cnt[n][j]++;
            if (seq_cnt[n][j] >= (seq_lv[n][j].count_a == 0 ? 1 : seq_lv[n][j].count_a)) begin
              seq_stage[n][j] = 1;
              seq_cnt[n][j] = 0;
            end
          end
          1: if ((evj & seq_lv[n][j].mask_b) != 0) begin
            seq_cnt[n][j]++;
            if (seq_cnt[n][j] >= (seq_lv[n][j].count_b == 0 ? 1 : seq_lv[n][j].count_b)) begin
              fire = 1;
              seq_cnt[n][j] = 0;
              seq_stage[n][j] = seq_lv[n][j].action[4] ? 0 : 2;
            end
          end
          default: ;
        endcase
        if (fire) begin
          bit [4:0] a = seq_lv[n][j].action;
          fire_start |= a[0];
          fire_stop |= a[1];
          if (a[2]) xo_exp[n][e + 3] = 1;
          if (a[3])
            for (int d = 0; d < NCH; d++)
              if (xmap_lv[j][4 * d + n]) begin
                bit [3:0] cur = td_sched[d].exists(e + 6) ? td_sched[d][e + 6] : 4'b0;
                cur[j] = 1;
                td_sched[d][e + 6] = cur;
              end
        end
      end
      if (fire_stop) set_capture(n, e + 1, 0);
      else if (fire_start && !cap_on[n]) begin
        if (start_fuzzy[n]) begin
          fuzzy_start_e[n] = e + 1;
          mark_vanish(n, e + 400);
        end
        set_capture(n, e + 1, 1);
      end
    endfunction

    function void drive_taps();
      longint e = cyc + 1;
      lock_v = chance(RNG_LOCK, 25);
      lock_c = gen_near(RNG_LOCK, 0, 0);
      for (int n = 0; n < NCH; n++) begin
        bit v0, v1, xt;
        bit [63:0] c0, c1;
        gen_cycle(n, e, v0, c0, v1, c1);
        xt = xt_req[n];
        if (xt) begin
          xt_req[n] = 0;
          xt_e[n] = e;
        end
        pin_v0[n] = v0;
        pin_v1[n] = v1;
        pin_c0[n] = c0;
        pin_c1[n] = c1;
        pin_xt[n] = xt;
        if (!in_ch_reset[n]) model_cycle(n, e, v0, c0, v1, c1, xt);
      end
    endfunction

    function void check_xtrig();
      for (int n = 0; n < NCH; n++) begin
        bit want = xo_exp[n].exists(cyc);
        if (want) xo_exp[n].delete(cyc);
        if (xo_check[n] && !in_ch_reset[n] && cyc > ch_rise_e[n] + 4 && xtrig_out[n] !== want)
          trace_fail($sformatf("xtrig%0d_out is %b after edge %0d, expected %b", n, xtrig_out[n], cyc, want));
      end
    endfunction

    // when each domain's logic first acts after its reset, and when the ring reset last began
    real cap_rise_ns = 0.0;
    real cap_free_ns = NEVER_NS;
    real ring_free_ns = NEVER_NS;
    longint ring_fall_e = 0;

    // reset requests from the test thread, applied with the taps
    bit cap_rst_req = 0;
    bit pin_cap_rst = 0;
    bit [NCH-1:0] pin_ch_rst = '0;
    bit pin_ready = 0;
    bit [NCH-1:0] pin_v0 = '0;
    bit [NCH-1:0] pin_v1 = '0;
    bit [63:0] pin_c0 [NCH];
    bit [63:0] pin_c1 [NCH];
    bit [NCH-1:0] pin_xt = '0;
    bit [NCH-1:0] ch_rst_req = '0;

    function void drive_resets();
      longint e = cyc + 1;
      if (!cap_rst_req && pin_cap_rst) begin
        pin_cap_rst = 1'b0;
        cap_fall_e = e;
        $display("cycle %0d: cap_rst_n falls", e);
        cap_rise_e = 64'h3fff_ffff_ffff_ffff;
        cap_resetting = 1;
        for (int n = 0; n < NCH; n++) begin
          epoch[n]++;
          mark_vanish(n, 64'h3fff_ffff_ffff_ffff);
          clean_since_reset[n] = 0;
        end
        new_stream();
        ts_off_known = 0;
        cap_free_ns = NEVER_NS;
      end else if (cap_rst_req && !pin_cap_rst) begin
        pin_cap_rst = 1'b1;
        cap_rise_e = e;
        cap_rise_ns = $realtime;
        cap_free_ns = $realtime + half_ns + 2.0 * period_ns;
        rise_first = '{default: 1'b1};
        rise_traced = '{default: 1'b0};
        $display("cycle %0d: cap_rst_n rises", e);
        sync_end_e = e + 1;
        ts_off = -64'(sync_end_e + 1);
        ts_off_known = 1;
        ts_first = 1;
        preset_learn = 0;
        for (int n = 0; n < NCH; n++) vanish_until[n] = e + 30;
      end
      if (cap_resetting && pin_cap_rst && e > cap_rise_e + 4) begin
        cap_resetting = 0;
        for (int n = 0; n < NCH; n++) vanish_until[n] = e + 30;
      end
      for (int n = 0; n < NCH; n++) begin
        if (!ch_rst_req[n] && pin_ch_rst[n]) begin
          pin_ch_rst[n] = 1'b0;
          ch_fall_e[n] = e;
          $display("cycle %0d: ch_rst_n%0d falls", e, n);
          ch_rise_e[n] = 64'h3fff_ffff_ffff_ffff;
          in_ch_reset[n] = 1;
          mark_vanish(n, 64'h3fff_ffff_ffff_ffff);
          clear_live(n);
          set_capture(n, e, 0);
          epoch[n]++;
          traced_since_reset[n] = 0;
          matched_since_reset[n] = 0;
          marked_since_reset[n] = 0;
          clean_since_reset[n] = 1;
          dec[n].cuts_allowed++;
          xo_exp[n].delete();
          td_sched[n].delete();
        end else if (ch_rst_req[n] && !pin_ch_rst[n]) begin
          pin_ch_rst[n] = 1'b1;
          ch_rise_e[n] = e;
          ch_rise_ns[n] = $realtime;
          $display("cycle %0d: ch_rst_n%0d rises", e, n);
          in_ch_reset[n] = 0;
          vanish_until[n] = e;
        end
      end
    endfunction



    // register ring access

    typedef struct {
      int node;
      bit read;
      bit raw;
      int addr;
      bit [15:0] data;
      bit [15:0] mask;
    } access_t;

    access_t batch[$];
    bit [15:0] batch_read[$];
    bit batch_ack[$];

    // Reads in the filter sweep send the inverse of the expected value as their data flit, so that a shadow
    // register that loads a flit meant for another address reads back wrong.
    bit read_flit_inverse = 0;

    function void q_access(int node, bit read, bit raw, int addr, bit [15:0] data, bit [15:0] mask);
      access_t a;
      a.node = node;
      a.read = read;
      a.raw = raw;
      a.addr = addr;
      a.data = data;
      a.mask = mask;
      batch.push_back(a);
      if (read && !raw) data = read_flit_inverse ? ~data : 16'(rnd(RNG_CTRL));
      ring_queue(3'(hop_of(node)), read, 10'(addr), data);
    endfunction

    function void q_wr(int node, int addr, bit [15:0] data);
      q_access(node, 0, 0, addr, data, '1);
    endfunction

    function void q_rd(int node, int addr, bit [15:0] expect_value, bit [15:0] mask = 16'hffff);
      q_access(node, 1, 0, addr, expect_value, mask);
    endfunction

    // send the queued packets; one process owns the ring so that its code exists once
    task run_batch();
      batch_req = 1;
      wait (batch_req == 0);
      cap_align();
    endtask

    // A ring edge falls on a cap_clk edge every few thousand cycles, and simulators order the
    // processes of one time step differently. So after a wait on the ring clock the test thread
    // steps past that time step and goes on at the next cap_clk edge, as after wait_cyc.
    task cap_align();
      #0.001;
      @(posedge cap_clk);
    endtask

    // reads must be acknowledged and match where the mask is set; refused writes go to the retry list
    access_t todo[$];
    int retry_node[$];
    int retry_addr[$];
    bit [15:0] retry_data[$];

    function void begin_batch();
      todo = batch;
      batch.delete();
      batch_read.delete();
      batch_ack.delete();
    endfunction

    function void end_batch();
      foreach (todo[i]) begin
        bit ack = ring_rx_header[i][11];
        batch_ack.push_back(ack);
        if (todo[i].read) batch_read.push_back(ring_rx_data[i]);
        if (todo[i].raw) begin
          if (!todo[i].read) batch_read.push_back(ring_rx_data[i]);
        end else if (todo[i].read) begin
          if (!ack) trace_fail($sformatf("read of %h at node %0d not acknowledged", todo[i].addr, todo[i].node));
          else if ((ring_rx_data[i] & todo[i].mask) != (todo[i].data & todo[i].mask))
            trace_fail($sformatf("register %h of node %0d reads %h, expected %h (mask %h)", todo[i].addr, todo[i].node,
                                 ring_rx_data[i], todo[i].data, todo[i].mask));
        end else if (ack) shadow_write(todo[i].node, todo[i].addr, todo[i].data);
        else begin
          retry_node.push_back(todo[i].node);
          retry_addr.push_back(todo[i].addr);
          retry_data.push_back(todo[i].data);
        end
      end
    endfunction

    // ring pins for the next edges, {reset, valid, data} for each falling edge; the script starts after the next rising edge
    task play_ring(bit [17:0] steps[$]);
      @(posedge ring_clk);
      foreach (steps[i]) ring_script.push_back(steps[i]);
      repeat (steps.size()) @(negedge ring_clk);
      cap_align();
    endtask

    // one attempt, with no check
    task raw_access(int node, bit read, int addr, bit [15:0] data, output bit ack, output bit [15:0] rdata);
      q_access(node, read, 1, addr, data, '0);
      run_batch();
      ack = batch_ack[0];
      rdata = batch_read[0];
    endtask

    task reg_read(int node, int addr, output bit [15:0] value);
      q_rd(node, addr, 0, 0);
      run_batch();
      value = batch_read[0];
    endtask

    task wait_cyc(int n);
      repeat (n) @(posedge cap_clk);
    endtask

    task wait_ring(int n);
      repeat (n) @(posedge ring_clk);
      cap_align();
    endtask

    // filters and the capture switch of one partition
    function void q_filter(int n, int i, bit en, bit [1:0] sc, bit [31:0] opmask, bit [34:0] lo, bit [34:0] hi,
                                     bit [15:0] tlo, bit [15:0] thi);
      int base = 'h100 + 16 * i;
      trace_filter_t f = flt_sh[n][i];
      if (f.addr_lo[15:0] != lo[15:0]) q_wr(n, base + 0, lo[15:0]);
      if (f.addr_lo[31:16] != lo[31:16]) q_wr(n, base + 1, lo[31:16]);
      if (f.addr_lo[34:32] != lo[34:32]) q_wr(n, base + 2, {13'b0, lo[34:32]});
      if (f.addr_hi[15:0] != hi[15:0]) q_wr(n, base + 3, hi[15:0]);
      if (f.addr_hi[31:16] != hi[31:16]) q_wr(n, base + 4, hi[31:16]);
      if (f.addr_hi[34:32] != hi[34:32]) q_wr(n, base + 5, {13'b0, hi[34:32]});
      if (f.tag_lo != tlo) q_wr(n, base + 6, tlo);
      if (f.tag_hi != thi) q_wr(n, base + 7, thi);
      if (f.opmask[15:0] != opmask[15:0]) q_wr(n, base + 8, opmask[15:0]);
      if (f.opmask[31:16] != opmask[31:16]) q_wr(n, base + 9, opmask[31:16]);
      if (f.enable != en || f.sc_enable != sc) q_wr(n, base + 10, {13'b0, sc, en});
    endfunction

    function void q_seq(int n, int j, bit [31:0] mask_a, bit [15:0] count_a, bit [31:0] mask_b,
                                  bit [15:0] count_b, bit [4:0] action);
      int base = 'h40 + 8 * j;
      q_wr(n, base + 0, mask_a[15:0]);
      q_wr(n, base + 1, mask_a[31:16]);
      q_wr(n, base + 2, count_a);
      q_wr(n, base + 3, mask_b[15:0]);
      q_wr(n, base + 4, mask_b[31:16]);
      q_wr(n, base + 5, count_b);
      q_wr(n, base + 6, {11'b0, action});
    endfunction

    // the usual selection: every opcode but 0 on both subchannels, and opcode 0 on subchannel 0 for a tag window
    function void q_default_filters(int n);
      q_filter(n, 0, 1, 2'b11, 32'hffff_fffe, 35'h0, 35'h7_ffff_ffff, 16'h0000, 16'hffff);
      q_filter(n, 1, 1, 2'b01, 32'h0000_0001, 35'h0, 35'h7_ffff_ffff, 16'h0100, 16'h01ff);
    endfunction

    // commit the shadow registers of the listed partitions (bit TOP for the top); taps of those channels stay quiet
    task commit(bit [4:0] nodes);
      longint e0 = cyc + 1;
      int saved [NCH];
      for (int n = 0; n < NCH; n++) begin
        saved[n] = mode[n];
        if (nodes[n]) begin
          mode[n] = M_IDLE;
          quiet[n] = 1;
        end
      end
      for (int node = 0; node <= TOP; node++) if (nodes[node]) q_wr(node, 2, 16'(rnd(RNG_CTRL)));
      run_batch();
      wait_ring(3);
      @(posedge cap_clk);
      for (int n = 0; n < NCH; n++)
        if (nodes[n]) begin
          flt_lv[n] = flt_sh[n];
          seq_lv[n] = seq_sh[n];
          for (int j = 0; j < 4; j++) begin
            seq_stage[n][j] = 0;
            seq_cnt[n][j] = 0;
          end
          // only a change of the live CTRL.capture_on starts or stops capture
          if (ctrl_sh[n] != ctrl_lv[n]) set_capture(n, e0, ctrl_sh[n]);
          ctrl_lv[n] = ctrl_sh[n];
          $display("cycles %0d to %0d: ch%0d commit, CTRL %0d, capture %0d", e0, cyc, n, ctrl_sh[n], cap_on[n]);
          quiet[n] = 0;
          mode[n] = saved[n];
        end
      if (nodes[TOP]) xmap_lv = xmap_sh;
    endtask

    // write the usual settings of the listed partitions again and commit them with capture on
    task reconfigure(bit [3:0] chans);
      for (int n = 0; n < NCH; n++)
        if (chans[n]) begin
          q_default_filters(n);
          q_wr(n, 1, 1);
        end
      run_batch();
      commit({1'b0, chans});
    endtask

    // Every filter of the listed partitions on its own address window (filter i below 2^30 * (i + 1)), random
    // sequencer settings with no action, and every one of these registers read back after all the writes.
    // Then probes at the bounds of each filter with capture on, and the usual settings again.
    task filter_sweep(bit [3:0] chans);
      for (int n = 0; n < NCH; n++) begin
        if (!chans[n]) continue;
        for (int i = 0; i < int'(num_filters); i++) begin
          bit [34:0] lo = 35'(i) << 30;
          bit [34:0] hi;
          bit [15:0] tag_lo = 16'(1 + urange(RNG_CTRL, 'h8000));
          bit [15:0] tag_hi = tag_lo;
          bit [31:0] opmask = rnd(RNG_CTRL);
          lo += 35'(1 + urange(RNG_CTRL, 1 << 28));
          hi = lo + 35'(1 + urange(RNG_CTRL, 1 << 20));
          tag_hi += 16'(1 + urange(RNG_CTRL, 'h4000));
          opmask[urange(RNG_CTRL, 32)] = 1'b0;
          opmask[urange(RNG_CTRL, 32)] = 1'b1;
          q_filter(n, i, 1, 2'(1 + (i + n) % 3), opmask, lo, hi, tag_lo, tag_hi);
        end
        for (int j = 0; j < 4; j++) begin
          bit [31:0] mask_a = rnd(RNG_CTRL);
          bit [31:0] mask_b = rnd(RNG_CTRL);
          bit [15:0] count_a = 16'(rnd(RNG_CTRL));
          bit [15:0] count_b = 16'(rnd(RNG_CTRL));
          q_seq(n, j, mask_a, count_a, mask_b, count_b, 5'b0);
        end
      end
      run_batch();
      read_flit_inverse = 1;
      for (int n = 0; n < NCH; n++) begin
        if (!chans[n]) continue;
        for (int i = 0; i < int'(num_filters); i++)
          for (int k = 0; k < 11; k++) q_rd(n, 'h100 + 16 * i + k, shadow_value(n, 'h100 + 16 * i + k));
        for (int j = 0; j < 4; j++)
          for (int k = 0; k < 7; k++) q_rd(n, 'h40 + 8 * j + k, shadow_value(n, 'h40 + 8 * j + k));
      end
      read_flit_inverse = 0;
      run_batch();
      commit({1'b0, chans});
      for (int n = 0; n < NCH; n++) if (chans[n]) mode[n] = M_PROBE;
      wait_cyc(3 * 12 * num_filters + 60);
      for (int n = 0; n < NCH; n++) if (chans[n]) mode[n] = M_IDLE;
      wait_cyc(60);
      for (int n = 0; n < NCH; n++) begin
        if (!chans[n]) continue;
        for (int i = 2; i < int'(num_filters); i++)
          q_filter(n, i, 0, 2'b00, flt_sh[n][i].opmask, flt_sh[n][i].addr_lo, flt_sh[n][i].addr_hi, flt_sh[n][i].tag_lo,
                   flt_sh[n][i].tag_hi);
        q_default_filters(n);
        for (int j = 0; j < 4; j++) q_seq(n, j, 0, 0, 0, 0, 0);
      end
      run_batch();
      commit({1'b0, chans});
    endtask

    // Sequencer j of every partition counts xtrig_in and trig_down and fires up and pulse. Each round maps
    // trig_up[j] of channel s to channel (s + r + j) % 4 only, so over four rounds every route is used once
    // for each sequencer and the other twelve are checked to stay quiet.
    task xhub_sweep();
      for (int n = 0; n < NCH; n++)
        for (int j = 0; j < 4; j++) q_seq(n, j, 32'h3000_0000, 1, 32'h3000_0000, 16'(1 + j % 2), 5'b11100);
      run_batch();
      commit(5'b01111);
      for (int r = 0; r < 4; r++) begin
        for (int j = 0; j < 4; j++) begin
          bit [15:0] map = '0;
          for (int s = 0; s < NCH; s++) map[4 * ((s + r + j) % 4) + s] = 1'b1;
          q_wr(TOP, 'h10 + j, map);
        end
        run_batch();
        commit(5'b10000);
        for (int s = 0; s < NCH; s++)
          for (int k = 0; k < 3; k++) begin
            xt_req[s] = 1;
            wait_cyc(k == 2 ? 40 : 10);
          end
        wait_ring(10);
        for (int n = 0; n < NCH; n++)
          for (int j = 0; j < 4; j++) q_rd(n, 'h47 + 8 * j, shadow_value(n, 'h47 + 8 * j), 16'h0003);
        run_batch();
      end
      for (int j = 0; j < 4; j++) q_wr(TOP, 'h10 + j, 0);
      run_batch();
      commit(5'b10000);
      wait_cyc(20);
      for (int n = 0; n < NCH; n++)
        for (int j = 0; j < 4; j++) q_seq(n, j, 0, 0, 0, 0, 0);
      run_batch();
      commit(5'b01111);
    endtask

    // two flits into the ring with no wait for their return, and the ring reset from step reset_at on
    task ring_send_raw(int node, bit read, int addr, bit [15:0] data, int reset_at);
      bit [17:0] steps[$];
      ring_busy = 1;
      if (reset_at >= 0) begin
        ring_monitor_on = 0;
        clear_all_shadows();
      end
      for (int i = 0; i < 3 || i < reset_at + 5; i++) begin
        bit rst_n = reset_at < 0 || i < reset_at || i >= reset_at + 4;
        if (i == 0) steps.push_back({rst_n, 1'b1, 3'(hop_of(node)), read, 2'b00, 10'(addr)});
        else if (i == 1) steps.push_back({rst_n, 1'b1, data});
        else steps.push_back({rst_n, 17'b0});
      end
      play_ring(steps);
    endtask

    // CTRL is committed at the opposite value first, so the second commit changes it whatever a sequencer did
    task force_capture(bit [3:0] chans, bit on);
      for (int n = 0; n < NCH; n++) if (chans[n]) q_wr(n, 1, {15'b0, !on});
      commit({1'b0, chans});
      for (int n = 0; n < NCH; n++) if (chans[n]) q_wr(n, 1, {15'b0, on});
      commit({1'b0, chans});
    endtask

    // set the capture switch of the listed partitions and commit
    task capture(bit [3:0] chans, bit on);
      for (int n = 0; n < NCH; n++) if (chans[n]) q_wr(n, 1, {15'b0, on});
      commit({1'b0, chans});
    endtask

    // resets

    function void clear_all_shadows();
      for (int n = 0; n < NCH; n++) clear_shadow(n);
      xmap_sh = '{default: '0};
      tsp_sh = '0;
    endfunction

    // returns one ring cycle after the rise, so that a batch sent next enters at the third edge
    task ring_reset_pulse();
      bit [17:0] steps[$] = '{18'h0, 18'h0, 18'h0, 18'h0, 18'h20000, 18'h20000};
      ring_monitor_on = 0;
      clear_all_shadows();
      play_ring(steps);
    endtask

    // flits offered at the first two ring edges after the reset are ignored, a packet from the third is served
    task ring_first_access();
      bit [15:0] got[$];
      bit [17:0] steps[$] = '{18'h0, 18'h0, 18'h0, 18'h0, {2'b11, 16'h0000}, {2'b11, 3'd2, 1'b1, 2'b00, 10'h003},
                              {2'b11, 3'd2, 1'b1, 2'b00, 10'h000}, {2'b11, 16'h5a5a}, 18'h20000};
      ring_monitor_on = 0;
      clear_all_shadows();
      play_ring(steps);
      for (int k = 0; k < 10; k++) begin
        @(negedge ring_clk);
        if (ring_out_valid === 1'b1) got.push_back(ring_out_data);
        else if (ring_out_valid !== 1'b0) trace_fail("ring_out_valid unknown after the ring reset");
      end
      if (got.size() != 2)
        trace_fail($sformatf("%0d flits came back for one packet sent at the third edge after the ring reset", got.size()));
      else if (got[0] != {3'd5, 1'b1, 1'b1, 1'b0, 10'h000} || got[1] != 16'h0002)
        trace_fail($sformatf("read of the top ID right after the ring reset came back as %h %h", got[0], got[1]));
      ring_monitor_on = 1;
      cap_align();
    endtask

    // power-up: every reset low for its minimum length from the first edge
    task reset_all();
      cap_rst_req = 0;
      ch_rst_req = '0;
      fork
        begin
          wait_cyc(FAST_RESET_CYCLES);
          cap_rst_req = 1;
          ch_rst_req = '1;
        end
        begin
          bit [17:0] steps[$] = '{18'h20000};
          repeat (4) @(negedge ring_clk);
          while ($realtime < 40.0) @(negedge ring_clk);
          play_ring(steps);
        end
      join
      wait_cyc(8);
      for (int n = 0; n < NCH; n++) xo_check[n] = 1;
      rd_checks = 1;
      wait_ring(3);
      ring_monitor_on = 1;
    endtask

    task ch_reset(int n, int hold = FAST_RESET_CYCLES);
      @(posedge cap_clk);
      ch_rst_req[n] = 0;
      wait_cyc(hold);
      ch_rst_req[n] = 1;
      wait_cyc(2);
    endtask

    // waiting and final checks

    function void set_modes(int m);
      for (int n = 0; n < NCH; n++) mode[n] = m;
    endfunction

    // until every listed partition is idle with no marker pending
    task wait_idle(bit [3:0] chans);
      bit [15:0] v;
      for (int tries = 0; tries < 40; tries++) begin
        bit all = 1;
        for (int n = 0; n < NCH; n++) if (chans[n]) q_rd(n, 3, 0, 0);
        run_batch();
        foreach (batch_read[k]) begin
          v = batch_read[k];
          if (!v[2] || v[4] || v[0]) all = 0;
        end
        if (all) return;
        wait_ring(4);
      end
      trace_fail("partitions never became idle");
    endtask

    // until the ring holds nothing and no partial line is left
    task wait_ring_empty();
      bit [15:0] fill;
      wait_cyc(140);
      for (int tries = 0; tries < 40; tries++) begin
        reg_read(TOP, 'h18, fill);
        if (fill == 0 && cyc > last_word_cyc + 100) return;
        wait_cyc(100);
      end
      trace_fail("ring never emptied");
    endtask

    // stop traffic and capture, drain everything and compare all counts
    task finish_checks(bit [3:0] chans = 4'hf);
      set_modes(M_IDLE);
      rd_mode = RD_READY;
      wait_cyc(20);
      capture(chans, 0);
      wait_idle(chans);
      wait_ring_empty();
      for (int n = 0; n < NCH; n++) begin
        if (mk_pend[n]) settle_marker(n, 0, 0);
        while (expq[n].size() > 0) begin
          if (!expq[n][0].vanish)
            trace_fail($sformatf("ch%0d traced command of cycle %0d sc%0d cmd %h never appeared", n, expq[n][0].e,
                                 expq[n][0].sc, expq[n][0].cmd));
          void'(expq[n].pop_front());
        end
        if (dec[n].pending_bits() != 0) trace_fail($sformatf("ch%0d stream ends inside a record", n));
      end
      if (order_q.size() != 0) trace_fail($sformatf("%0d ring words never got a timestamp", order_q.size()));
      for (int n = 0; n < NCH; n++) begin
        q_rd(n, 4, 0, 0);
        q_rd(n, 5, 0, 0);
        q_rd(n, 6, 0, 0);
        q_rd(n, 7, 0, 0);
        q_rd(n, 3, 16'h000c, 16'h001f);
      end
      q_rd(TOP, 3, 0, 16'h0013);
      q_rd(TOP, 'h18, 0);
      run_batch();
      for (int n = 0; n < NCH; n++) begin
        int unsigned drops = {batch_read[5 * n + 1], batch_read[5 * n]};
        int unsigned admitted = {batch_read[5 * n + 3], batch_read[5 * n + 2]};
        $display("ch%0d: %0d traced, %0d admitted, %0d refused, %0d records and %0d markers decoded", n,
                 traced_since_reset[n], admitted, drops, records_total[n], markers_total[n]);
        if (admitted + drops != traced_since_reset[n])
          trace_fail($sformatf("ch%0d ADMITTED %0d + DROPS %0d, but %0d commands were traced", n, admitted, drops,
                               traced_since_reset[n]));
        if (clean_since_reset[n] && admitted != matched_since_reset[n])
          trace_fail($sformatf("ch%0d ADMITTED reads %0d, %0d records decoded", n, admitted, matched_since_reset[n]));
        if (clean_since_reset[n] && drops != marked_since_reset[n])
          trace_fail($sformatf("ch%0d DROPS reads %0d, markers count %0d", n, drops, marked_since_reset[n]));
        if (!clean_since_reset[n] && admitted < matched_since_reset[n])
          trace_fail($sformatf("ch%0d ADMITTED reads %0d, fewer than the %0d records decoded", n, admitted,
                               matched_since_reset[n]));
      end
    endtask

    // start of every run

    task bring_up(bit [3:0] capture_chans = 4'hf);
      bit [15:0] id;
      reset_all();
      reg_read(0, 0, id);
      num_filters = id[15:8];
      if (id[7:0] != 8'h01 || num_filters < 4 || num_filters > 28)
        trace_fail($sformatf("partition ID reads %h", id));
      for (int n = 0; n < NCH; n++) q_rd(n, 0, id);
      q_rd(TOP, 0, 16'h0002);
      q_rd(TOP, 3, 0, 16'h0013);
      for (int n = 0; n < NCH; n++) q_rd(n, 3, 16'h000c, 16'h001f);
      run_batch();
      for (int n = 0; n < NCH; n++) begin
        q_default_filters(n);
        if (capture_chans[n]) q_wr(n, 1, 1);
      end
      commit({1'b0, 4'hf});
    endtask

    // runs

    // the top's saturating workload
    task run_workload();
      longint w_start, w_end;
      int unsigned words_start, words_end;
      bring_up();
      rd_mode = RD_READY;
      for (int n = 0; n < NCH; n++) mode[n] = M_SAT;
      mode[3] = M_RAND;
      wait_cyc(300);
      mode[3] = M_SAT;
      wait_cyc(500);
      w_start = cyc;
      words_start = words_read;
      wait_cyc(3000);
      w_end = cyc;
      words_end = words_read;
      mode[1] = M_ABS;
      wait_cyc(400);
      begin
        real rate = real'(words_end - words_start) / real'(w_end - w_start);
        $display("FIGURE merge_words_per_cycle %0.4f", rate);
        if (rate < 0.99) trace_fail($sformatf("merge writes %0.4f words a cycle under saturation", rate));
      end
      // every bank key of every channel
      set_modes(M_IDLE);
      wait_cyc(300);
      for (int n = 0; n < NCH; n++)
        for (int sc = 0; sc < 2; sc++) begin
          keys_sc = sc;
          mode[n] = M_KEYS;
          wait_cyc(300);
          mode[n] = M_IDLE;
          wait_cyc(20);
        end
      finish_checks();
    endtask

    // uncontended latency, register access and ties
    task run_latency();
      bring_up();
      rd_mode = RD_READY;
      filter_sweep(4'b0011);
      wait_cyc(200);
      // lone commands, one word each
      lat_on = 1;
      for (int n = 0; n < NCH; n++) begin
        bit [5:0] ba = 6'(5 + 9 * n);
        lone_cmd[n] = make_cmd(5'd3, ba, 18'h100, 11'h10, 16'h0123, 8'h00);
        lone_req[n] = 1;
        wait_cyc(40);
        for (int k = 0; k < 9; k++) begin
          lone_cmd[n] = make_cmd(5'd4, ba, 18'h100 + 18'(k), 11'(k), 16'h0123, 8'h00);
          lone_req[n] = 1;
          wait_cyc(20);
        end
      end
      wait_cyc(60);
      // partial lines, each word a short delta record on ch3's bank
      for (int k = 0; k < 3; k++) begin
        lone_cmd[3] = make_cmd(5'd5, 6'd32, 18'h108, 11'(k), 16'h0123, 8'h00);
        lone_req[3] = 1;
        wait_cyc(k == 1 ? 20 : 150);
      end
      lat_on = 0;
      $display("latency samples %0d, %0d to %0d cycles; flush samples %0d", lat_samples, lat_min, lat_max, flush_samples);
      $display("FIGURE tap_to_ring_cycles %0d", lat_max);
      if (lat_samples < 4) trace_fail($sformatf("only %0d latency samples", lat_samples));
      if (lat_max > 16 || lat_min < 0) trace_fail($sformatf("tap to ring takes %0d to %0d cycles", lat_min, lat_max));
      if (flush_samples < 2) trace_fail($sformatf("only %0d lines closed by a flush were timed", flush_samples));

      // register readback and unmapped addresses
      q_seq(1, 2, 32'h1234_5678, 16'h0042, 32'h8765_4321, 16'h0007, 5'h15);
      q_filter(2, 5, 1, 2'b10, 32'h0f0f_f0f0, 35'h1_2345_6789, 35'h6_5432_1fed, 16'h0300, 16'h0fff);
      q_wr(TOP, 'h4, 16'hbeef);
      q_wr(TOP, 'h7, 16'h8001);
      q_wr(TOP, 'h11, 16'h2468);
      run_batch();
      for (int k = 0; k < 7; k++) q_rd(1, 'h40 + 16 + k, shadow_value(1, 'h40 + 16 + k));
      q_rd(1, 'h40 + 23, 0, 16'h0003);
      for (int k = 0; k < 11; k++) q_rd(2, 'h100 + 80 + k, shadow_value(2, 'h100 + 80 + k));
      for (int k = 4; k < 8; k++) q_rd(TOP, k, shadow_value(TOP, k));
      for (int k = 0; k < 4; k++) q_rd(TOP, 'h10 + k, shadow_value(TOP, 'h10 + k));
      q_rd(0, 1, 16'h0001);
      run_batch();
      begin
        bit ack;
        bit [15:0] v;
        raw_access(0, 1'b1, 'h3ff, 16'h4321, ack, v);
        if (ack || v != 16'h4321) trace_fail("unmapped partition address acknowledged or changed");
        raw_access(TOP, 1'b1, 'h001, 16'h1111, ack, v);
        if (ack || v != 16'h1111) trace_fail("unmapped top address acknowledged or changed");
        raw_access(6, 1'b1, 'h000, 16'h2222, ack, v);
        if (ack || v != 16'h2222) trace_fail("packet for hop 6 was served");
        raw_access(2, 1'b1, 'h100 + 16 * num_filters, 16'h3333, ack, v);
        if (ack || v != 16'h3333) trace_fail("filter beyond NUM_FILTERS acknowledged");
      end
      // writes to read-only registers and reads of write-only ones
      begin
        int node [8] = '{0, 2, 3, 1, TOP, TOP, TOP, TOP};
        bit read [8] = '{0, 0, 0, 1, 0, 0, 1, 1};
        int addr [8] = '{'h000, 'h003, 'h047, 'h002, 'h00c, 'h018, 'h002, 'h008};
        for (int i = 0; i < 8; i++) q_access(node[i], read[i], 1, addr[i], 16'(16'h6100 + i), '0);
        run_batch();
        for (int i = 0; i < 8; i++)
          if (batch_ack[i] || batch_read[i] != 16'(16'h6100 + i))
            trace_fail($sformatf("%s of %h at node %0d acknowledged (%b) or changed (%h)", read[i] ? "read" : "write",
                                 addr[i], node[i], batch_ack[i], batch_read[i]));
        q_rd(TOP, 3, 0, 16'h000e);
        run_batch();
      end
      // restore what was changed for the later sections
      q_filter(2, 5, 0, 2'b00, 0, 0, 0, 0, 0);
      q_seq(1, 2, 0, 0, 0, 0, 0);
      q_wr(TOP, 'h11, 0);
      run_batch();

      // equal timestamps on every channel
      begin
        int unsigned ties0 = order_ties;
        set_modes(M_LOCK);
        wait_cyc(800);
        mode[0] = M_SAT;
        wait_cyc(600);
        set_modes(M_IDLE);
        wait_cyc(100);
        $display("FIGURE tie_pops %0d", order_ties - ties0);
        if (order_ties - ties0 < 20) trace_fail($sformatf("only %0d pops at equal timestamps", order_ties - ties0));
      end

      finish_checks();
    endtask

    // fabric stalls: the backlog drains at two words a cycle
    task run_stall();
      bit [15:0] fill, status;
      bring_up();
      rd_mode = RD_READY;
      filter_sweep(4'b1100);
      rd_mode = RD_BURSTY;
      set_modes(M_RAND);
      wait_cyc(1500);
      rd_mode = RD_RANDOM;
      wait_cyc(1000);
      // backlog with the writer busy
      set_modes(M_SAT);
      rd_mode = RD_STALL;
      wait_cyc(200);
      reg_read(TOP, 'h18, fill);
      while (fill < 64) begin
        wait_cyc(20);
        reg_read(TOP, 'h18, fill);
      end
      begin
        int unsigned beats0 = beats_taken;
        longint t0 = cyc;
        rd_mode = RD_READY;
        wait_cyc(100);
        begin
          real rate = 2.0 * real'(beats_taken - beats0) / real'(cyc - t0);
          $display("FIGURE drain_words_per_cycle %0.3f", rate);
          if (rate < 1.9) trace_fail($sformatf("backlog of %0d lines drains at %0.3f words a cycle", fill, rate));
        end
      end
      // exact FILL of a stalled ring with the writer idle
      rd_mode = RD_STALL;
      set_modes(M_SAT);
      wait_cyc(200);
      set_modes(M_IDLE);
      wait_cyc(200);
      reg_read(TOP, 'h18, fill);
      reg_read(TOP, 3, status);
      begin
        int unsigned lines0 = lines_read;
        int unsigned beats0 = beats_taken;
        longint t0 = cyc;
        rd_mode = RD_READY;
        wait_cyc(fill * 2 + 20);
        if (lines_read - lines0 != fill)
          trace_fail($sformatf("FILL read %0d, %0d lines came out", fill, lines_read - lines0));
        wait_ring(10);
        reg_read(TOP, 'h18, fill);
        if (fill != 0) trace_fail($sformatf("FILL reads %0d after the ring drained", fill));
      end
      finish_checks();
    endtask

    // sequencers and cross triggers, light load, overflow with same-bank streams, capture stop on one channel,
    // drops at the end of a capture
    task run_overflow();
      bring_up();
      rd_mode = RD_READY;
      wait_cyc(100);
      xhub_sweep();
      // sequencers: ch0 pulses and raises trig_up on every second xtrig, ch2 fires on every second trig_down
      q_seq(0, 0, 32'h1000_0000, 1, 32'h1000_0000, 1, 5'b11100);
      q_seq(2, 0, 32'h2000_0000, 1, 32'h2000_0000, 1, 5'b00100);
      q_seq(3, 1, 32'h1000_0000, 2, 32'h2000_0000 | 32'h1, 3, 5'b01100);
      q_seq(1, 1, 32'h2000_0000, 1, 32'h2000_0000, 1, 5'b10100);
      q_wr(TOP, 'h10, 16'h0001 << (4 * 2 + 0));
      q_wr(TOP, 'h11, (16'h0001 << (4 * 1 + 3)) | (16'h0001 << (4 * 0 + 3)));
      run_batch();
      commit(5'b11111);
      for (int k = 0; k < 8; k++) begin
        xt_req[0] = 1;
        xt_req[3] = k % 2;
        wait_cyc(3 + k);
      end
      for (int k = 0; k < 6; k++) begin
        xt_req[3] = 1;
        mode[3] = k % 2 ? M_SC0 : M_IDLE;
        wait_cyc(2 + k);
      end
      mode[3] = M_IDLE;
      wait_cyc(40);
      q_rd(0, 'h47, 0, 16'h0003);
      q_rd(2, 'h47, shadow_value(2, 'h47), 16'h0003);
      q_rd(3, 'h4f, shadow_value(3, 'h4f), 16'h0003);
      q_rd(1, 'h4f, shadow_value(1, 'h4f), 16'h0003);
      run_batch();
      q_seq(0, 0, 0, 0, 0, 0, 0);
      q_seq(2, 0, 0, 0, 0, 0, 0);
      q_seq(3, 1, 0, 0, 0, 0, 0);
      q_seq(1, 1, 0, 0, 0, 0, 0);
      q_wr(TOP, 'h10, 0);
      q_wr(TOP, 'h11, 0);
      run_batch();
      commit(5'b11111);

      // light load: one record every third cycle on each channel
      begin
        int unsigned words0 = words_read;
        int unsigned recs0 = records_total[0] + records_total[1] + records_total[2] + records_total[3];
        int unsigned marks0 = markers_total[0] + markers_total[1] + markers_total[2] + markers_total[3];
        set_modes(M_LIGHT);
        wait_cyc(1200);
        set_modes(M_IDLE);
        wait_cyc(200);
        begin
          int unsigned recs = records_total[0] + records_total[1] + records_total[2] + records_total[3] - recs0;
          int unsigned marks = markers_total[0] + markers_total[1] + markers_total[2] + markers_total[3] - marks0;
          real per_word = real'(recs) / real'(words_read - words0);
          $display("FIGURE light_records_per_word %0.3f", per_word);
          $display("FIGURE light_markers %0d", marks);
          if (marks != 0) trace_fail($sformatf("%0d overflow markers under light load", marks));
          if (per_word < 1.5) trace_fail($sformatf("light load packs %0.3f records a word", per_word));
        end
      end
      rd_mode = RD_RANDOM;
      set_modes(M_SAME);
      wait_cyc(1500);
      // ch2 stops by its sequencer while the others go on
      q_seq(2, 0, 32'h1000_0000, 1, 32'h1000_0000, 1, 5'b00010);
      run_batch();
      mode[2] = M_IDLE;
      commit(5'b00100);
      mode[2] = M_SAME;
      wait_cyc(100);
      xt_req[2] = 1;
      wait_cyc(5);
      xt_req[2] = 1;
      wait_cyc(1000);
      wait_idle(4'b0100);
      q_rd(2, 3, 16'h0004, 16'h0017);
      q_rd(2, 'h47, 2, 16'h0003);
      run_batch();
      // a long fabric stall; capture ends later with drops pending
      rd_mode = RD_STALL;
      wait_cyc(1200);
      rd_mode = RD_READY;
      wait_cyc(300);
      mode[2] = M_IDLE;
      q_seq(2, 0, 0, 0, 0, 0, 0);
      run_batch();
      // CTRL still holds 1 from before the sequencer's stop, so this commit leaves capture off
      commit(5'b00100);
      mode[2] = M_SAME;
      wait_cyc(100);
      mode[2] = M_IDLE;
      q_rd(2, 3, 16'h0000, 16'h0002);
      run_batch();
      force_capture(4'b0100, 1);
      mode[2] = M_SAME;
      wait_cyc(600);
      finish_checks();
    endtask

    // each reset alone, mid-traffic, and resets ending a few cycles apart
    task run_resets();
      bring_up();
      rd_mode = RD_RANDOM;
      set_modes(M_SAT);
      wait_cyc(600);
      // partition 1 alone; its ring node refuses while the partition is in reset
      fork
        ch_reset(1);
        begin
          bit ack;
          bit [15:0] v;
          wait_cyc(20);
          raw_access(1, 1'b1, 'h000, 16'h7777, ack, v);
          if (ack || v != 16'h7777) trace_fail("partition 1 served a packet while in reset");
        end
      join
      wait_cyc(200);
      reconfigure(4'b0010);
      wait_cyc(400);
      // top alone
      top_reset_status("after a top reset alone");
      // ring alone, with the first access at the second edge
      ring_first_access();
      q_rd(2, 1, 0);
      q_rd(TOP, 'h10, 0);
      q_rd(3, 3, 16'h0002, 16'h0002);
      run_batch();
      wait_cyc(300);
      // Each partition alone while it traces, then the ring alone. The ring reset above cleared the
      // shadows, so the usual settings go in again with sequencer 1 counting filter 0 into done.
      for (int n = 0; n < NCH; n++) begin
        q_default_filters(n);
        q_wr(n, 1, 1);
        q_seq(n, STATUS_SEQ, 32'h1, 2, 32'h1, 3, 5'b0);
      end
      run_batch();
      commit({1'b0, 4'hf});
      wait_cyc(300);
      for (int n = 0; n < NCH; n++) begin
        string what = $sformatf("a reset of partition %0d alone", n);
        string where = {"after ", what};
        status_before_reset(n, what);
        admitted_floor = 0;
        drops_floor = 0;
        status_expected = 16'h000c;
        status_mask = 16'h001f;
        ch_reset_status(n, where);
        reconfigure(4'(1 << n));
        wait_cyc(300);
      end
      // ring alone again, P0's reads from the third edge
      begin
        string where = "after a ring reset alone";
        real lag;
        status_before_reset(0, "a ring reset alone");
        status_expected = 16'h000a;
        status_mask = 16'h000b;
        ring_reset_pulse();
        q_status_batch(0);
        run_batch();
        lag = batch_entry_ns - ring_free_ns;
        if (lag < -0.01 || lag > 0.01)
          trace_fail($sformatf("bench: the first read %s entered the ring %0.2f ns after the third edge", where, lag));
        judge_status_batch(0, 1, where);
        ring_monitor_on = 1;
      end
      $display("FIGURE partition_status_refused %0d", status_refused);
      $display("FIGURE partition_status_served %0d", status_served);
      $display("FIGURE partition_status_refused_after_ring_reset %0d", ring_status_refused);
      $display("FIGURE partition_status_served_after_ring_reset %0d", ring_status_served);
      wait_cyc(300);
      // Partition 2 and top together, the top ending 3 or 4 cycles later. The top is released at the
      // ring's falling edge that sends the first status read, about seven cycles after a rising edge.
      @(posedge cap_clk);
      cap_rst_req = 0;
      ch_rst_req[2] = 0;
      wait_cyc(FAST_RESET_CYCLES);
      @(posedge ring_clk);
      cap_align();
      fork
        status_after_reset("after a top reset that ends after partition 2's", 1, 0, -1, 0);
        begin
          wait_cyc(3);
          ch_rst_req[2] = 1;
        end
      join
      reconfigure(4'b0100);
      wait_cyc(400);
      // partition 0 and top, the partition ending 4 cycles later
      @(posedge cap_clk);
      cap_rst_req = 0;
      ch_rst_req[0] = 0;
      wait_cyc(FAST_RESET_CYCLES);
      fork
        status_after_reset("after a top reset that ends before partition 0's", 1, 0, -1, 0);
        begin
          while (!cap_rst_req) wait_cyc(1);
          wait_cyc(3);
          ch_rst_req[0] = 1;
        end
      join
      reconfigure(4'b0001);
      wait_cyc(400);
      // every reset together at its minimum length; no partition captures, so FILL stays 0
      @(posedge cap_clk);
      cap_rst_req = 0;
      ch_rst_req = '0;
      fork
        wait_cyc(FAST_RESET_CYCLES);
        ring_reset_pulse();
      join
      @(posedge cap_clk);
      cap_rst_req = 1;
      ch_rst_req = '1;
      status_after_reset("after every reset together", 0, 0, 0, 0);
      ring_monitor_on = 1;
      reconfigure(4'hf);
      wait_cyc(500);
      finish_checks();
    endtask

    // a full ring, and each reset while it is full
    task run_ringfull();
      bring_up();
      rd_mode = RD_STALL;
      set_modes(M_SAT);
      wait_cyc(4300);
      q_rd(TOP, 3, 16'h0010, 16'h0010);
      q_rd(TOP, 'h18, 1024);
      run_batch();
      // partition alone while full
      ch_reset(3);
      wait_cyc(100);
      reconfigure(4'b1000);
      // ring alone while full
      ring_reset_pulse();
      status_after_reset("after a ring reset with the ring full", 0, 1024, 1024, 1);
      ring_monitor_on = 1;
      q_rd(1, 3, 16'h0002, 16'h0002);
      run_batch();
      // The top alone while full, with words of every bank in the ring. The taps are quiet through the
      // status reads, so FILL must read 0.
      set_modes(M_IDLE);
      wait_cyc(20);
      top_reset_status("after a top reset with the ring full", FAST_RESET_CYCLES, 0);
      set_modes(M_SAT);
      rd_mode = RD_READY;
      wait_cyc(800);
      finish_checks();
    endtask

    // timestamp presets near the carries, a refused preset and a deferred capture start
    task preset_to(bit [63:0] value, bit expect_done);
      bit [15:0] st;
      for (int k = 0; k < 4; k++) q_wr(TOP, 4 + k, value[16 * k +: 16]);
      run_batch();
      if (expect_done) begin
        wait_idle(4'hf);
        wait_ring_empty();
        order_have_last = 0;
        preset_write_e = cyc;
      end
      // the two writes right behind TS_LOAD find the preset in flight
      q_wr(TOP, 8, 16'h0001);
      q_access(TOP, 0, 1, 'h4, ~value[15:0], '0);
      q_access(TOP, 0, 1, 'h10, ~xmap_sh[0], '0);
      run_batch();
      if (batch_ack[0] && (batch_ack[1] || batch_ack[2]))
        trace_fail($sformatf("top acknowledged writes during a preset: TS_PRESET %b, XHUB_MAP %b", batch_ack[1],
                             batch_ack[2]));
      if (expect_done) begin
        settle_lone_markers();
        ts_off_known = 0;
        preset_learn = 1;
        preset_value = value;
      end
      wait_ring(4);
      reg_read(TOP, 3, st);
      for (int k = 0; k < 8 && st[1]; k++) begin
        wait_ring(2);
        reg_read(TOP, 3, st);
      end
      if (expect_done && (st[3:1] != 3'b100))
        trace_fail($sformatf("preset to %h while idle: STATUS %h", value, st));
      if (!expect_done && (st[3:1] != 3'b010))
        trace_fail($sformatf("preset to %h while capturing: STATUS %h", value, st));
      q_rd(TOP, 4, value[15:0]);
      q_rd(TOP, 'h10, xmap_sh[0]);
      run_batch();
      if (expect_done) begin
        bit [63:0] now;
        for (int k = 0; k < 4; k++) q_rd(TOP, 'hc + k, 0, 0);
        run_batch();
        now = {batch_read[3], batch_read[2], batch_read[1], batch_read[0]};
        if (now < value || now - value > 64'(cyc - preset_write_e))
          trace_fail($sformatf("TS_NOW reads %h after a preset to %h", now, value));
      end
    endtask

    task run_preset();
      int deferred [NCH] = '{default: 0};
      bring_up(4'h0);
      rd_mode = RD_READY;
      preset_to(64'h0000_7fff_ffff_f800, 1);
      // TS_NOW: the upper words come from the copy taken when the low word was read, even after
      // the counter has carried into bit 16
      begin
        bit [15:0] low;
        bit [47:0] high;
        reg_read(TOP, 'hc, low);
        if (low < 16'hf800) trace_fail($sformatf("TS_NOW low word %h soon after a preset to 7fff_ffff_f800", low));
        wait_cyc(17'h10000 - low + 20);
        for (int k = 1; k < 4; k++) q_rd(TOP, 'hc + k, 0, 0);
        run_batch();
        high = {batch_read[2], batch_read[1], batch_read[0]};
        $display("TS_NOW low word %h, upper words %h after the carry", low, high);
        if (high != 48'h0000_7fff_ffff) trace_fail($sformatf("TS_NOW upper words %h, the copy held 0000_7fff_ffff", high));
      end
      // each channel alone captures with no traffic, so it is not idle and a preset is refused
      for (int n = 0; n < NCH; n++) begin
        capture(4'(1 << n), 1);
        wait_ring(10);
        for (int c = 0; c < NCH; c++) q_rd(c, 3, c == n ? 16'h0002 : 16'h0004, 16'h0006);
        run_batch();
        preset_to(64'h0000_0000_0000_0040 + 64'(n), 0);
        capture(4'(1 << n), 0);
      end
      capture(4'hf, 1);
      set_modes(M_RAND);
      wait_cyc(1600);
      // refused while the channels capture
      preset_to(64'h0000_0000_0000_0040, 0);
      wait_cyc(200);
      capture(4'hf, 0);
      set_modes(M_IDLE);
      // Bits 39:0 are all ones, so the counters' segment flags must be set by the load itself for
      // the first count to carry into bit 40.
      preset_to(64'h0000_bfff_ffff_ffff, 1);
      capture(4'hf, 1);
      set_modes(M_SAT);
      wait_cyc(1500);
      set_modes(M_IDLE);
      capture(4'hf, 0);
      preset_to(64'h0000_ffff_ffff_f900, 1);
      capture(4'hf, 1);
      set_modes(M_SAT);
      wait_cyc(1500);
      set_modes(M_IDLE);
      capture(4'hf, 0);
      preset_to(64'h7fff_ffff_ffff_f900, 1);
      capture(4'hf, 1);
      set_modes(M_RAND);
      wait_cyc(1500);
      set_modes(M_IDLE);
      capture(4'hf, 0);
      // a start fired by a sequencer during a preset waits for it, on every channel
      for (int n = 0; n < NCH; n++) q_seq(n, 0, 32'h1000_0000, 1, 32'h1000_0000, 1, 5'b00001);
      run_batch();
      for (int k = 0; k < 4; k++) begin
        bit [15:0] st;
        bit [63:0] value = 64'h7fff_ffff_ffff_f900 + 64'(k + 1) * 64'h1_0000;
        longint fire_e;
        commit(5'b01111);
        wait_idle(4'hf);
        wait_ring_empty();
        order_have_last = 0;
        set_modes(M_SC0);
        xt_req = '{default: 1'b1};
        wait_cyc(4);
        for (int i = 0; i < 4; i++) q_wr(TOP, 4 + i, value[16 * i +: 16]);
        run_batch();
        rd_mode = RD_STALL;
        start_fuzzy = '{default: 1'b1};
        preset_write_e = cyc;
        fork
          begin
            q_wr(TOP, 8, 16'h0001);
            run_batch();
          end
          begin
            wait_ring(4);
            wait_cyc(9 + 4 * k);
            xt_req = '{default: 1'b1};
          end
        join
        wait_ring(6);
        reg_read(TOP, 3, st);
        fire_e = xt_e[0];
        for (int n = 0; n < NCH; n++) begin
          watch_e[n] = fire_e;
          first_e[n] = -1;
        end
        if (st[3]) begin
          settle_lone_markers();
          ts_off_known = 0;
          preset_learn = 1;
          preset_value = value;
        end
        rd_mode = RD_READY;
        wait_cyc(300);
        for (int n = 0; n < NCH; n++) begin
          $display("preset attempt %0d: ch%0d start fired at cycle %0d, STATUS %h, first record at cycle %0d", k, n,
                   fire_e, st, first_e[n]);
          foreach (fuzzy_e[n][i]) if (fuzzy_e[n][i] < first_e[n]) traced_since_reset[n]--;
          fuzzy_e[n].delete();
          if (first_e[n] < 0) trace_fail($sformatf("ch%0d no record after a capture start", n));
          else if (!st[3] && first_e[n] > fire_e + 3)
            trace_fail($sformatf("ch%0d capture start at cycle %0d began at %0d with the preset refused", n, fire_e,
                                 first_e[n]));
          else if (st[3] && first_e[n] > fire_e + 3) deferred[n]++;
          watch_e[n] = -1;
        end
        set_modes(M_IDLE);
        force_capture(4'hf, 0);
        start_fuzzy = '{default: 1'b0};
      end
      for (int n = 0; n < NCH; n++) begin
        $display("FIGURE deferred_starts_ch%0d %0d", n, deferred[n]);
        if (deferred[n] == 0) trace_fail($sformatf("ch%0d: no capture start was seen waiting for a preset", n));
      end
      preset_merge_sweep();
      finish_checks();
    endtask

    // Channel 0 alone at full rate, first with short records and then with records that need about
    // twice what the link carries. Channels 1 and 2 stay online with capture off, and channel 3 is
    // held in reset, so that it is offline.
    task run_solo();
      int unsigned drops_before, drops_after;
      bring_up(4'b0001);
      rd_mode = RD_READY;
      ch_rst_req[3] = 0;
      wait_cyc(100);

      // short records: nothing is refused
      mode[0] = M_SAT;
      wait_cyc(300);
      q_rd(0, 4, 0, 0);
      q_rd(0, 5, 0, 0);
      run_batch();
      drops_before = {batch_read[1], batch_read[0]};
      begin
        int unsigned words0 = words_read;
        int unsigned marks0 = markers_total[0];
        longint t0 = cyc;
        wait_cyc(2500);
        begin
          real rate = real'(words_read - words0) / real'(cyc - t0);
          int unsigned marks = markers_total[0] - marks0;
          $display("solo, short records: %0.4f link words a cycle over %0d cycles, %0d markers", rate, cyc - t0,
                   marks);
          if (marks != 0) trace_fail($sformatf("ch0 alone with short records: %0d overflow markers", marks));
        end
      end
      q_rd(0, 4, 0, 0);
      q_rd(0, 5, 0, 0);
      run_batch();
      drops_after = {batch_read[1], batch_read[0]};
      if (drops_after != drops_before)
        trace_fail($sformatf("ch0 alone with short records: DROPS went from %0d to %0d", drops_before, drops_after));

      // Here the link is the limit, so the partition always has a word waiting, and a cycle in which
      // the ring gets no word of channel 0 is a cycle in which the link sent none (to within the 8
      // words that the top's queue holds). A credit loop longer than the 8 credits cover loses
      // cycles in every round trip.
      mode[0] = M_FULL;
      wait_cyc(300);
      solo_writes.delete();
      solo_unseen = 0;
      solo_foreign = 0;
      solo_on = 1;
      wait_cyc(2400);
      solo_on = 0;
      mode[0] = M_SAT;
      wait_cyc(200);
      mode[0] = M_IDLE;
      begin
        int unsigned throttled = 0;
        int unsigned lines = solo_writes.size();
        longint span = lines > 1 ? solo_writes[lines - 1] - solo_writes[0] : 0;
        for (int k = 1; k < lines; k++) begin
          longint gap = solo_writes[k] - solo_writes[k - 1];
          if (gap < 4) trace_fail($sformatf("lines of ch0 written %0d cycles apart at edge %0d", gap, solo_writes[k]));
          else throttled += gap - 4;
        end
        $display("solo, link limited: %0d lines of ch0 written over %0d cycles, from edge %0d", lines, span,
                 lines > 0 ? solo_writes[0] : 0);
        $display("FIGURE solo_link_words_per_cycle %0.4f", span > 0 ? 4.0 * real'(lines - 1) / real'(span) : 0.0);
        $display("FIGURE solo_throttled_cycles %0d", throttled);
        if (span < 2000) trace_fail($sformatf("ch0 alone: only %0d cycles of ring writes timed", span));
        if (solo_unseen != 0)
          trace_fail($sformatf("ch0 alone: %0d lines offered with no idle cycle before", solo_unseen));
        if (solo_foreign != 0)
          trace_fail($sformatf("ch0 alone: %0d null words or words of other channels", solo_foreign));
        if (throttled != 0) trace_fail($sformatf("ch0 alone: %0d cycles with no word on the link", throttled));
      end

      ch_rst_req[3] = 1;
      wait_cyc(20);
      finish_checks();
    endtask

    // TS_NOW is a copy renewed at least every eight ring_clk cycles (112.04 cap_clk cycles), so it lies
    // between the counter 113 cycles before the read was sent and the counter once the read is back.
    // The lower end never reaches back past the last reset of either domain: the counter reads 0
    // through a top reset, and a copy taken before a ring reset must not be returned after it.
    int unsigned ts_now_checks = 0;

    function bit [63:0] counter_at(longint c);
      return c <= sync_end_e ? 64'd0 : 64'(c) + 64'd1 + ts_off;
    endfunction

    function bit [63:0] ts_oldest(longint sent);
      longint c = sent - 113;
      if (c < ring_fall_e) c = ring_fall_e;
      return counter_at(c);
    endfunction

    // A value must also be no newer than the counter at the ring edge at which its read's header (flit
    // 2 k of the batch) entered the ring. The node copies a snapshot three ring edges after taking it
    // and serves a read two edges after entry, so a newer value was copied while the snapshot was still
    // changing, which in silicon can mix the bits of two counts.
    // A read of bits 15:0 alone is judged modulo 2^16, since the window is far shorter than that.
    function void judge_ts_now(bit [63:0] value, bit low_only, longint sent, int k, string where);
      bit [63:0] oldest;
      bit [63:0] newest;
      bit [63:0] latest;
      bit ok;
      bit ahead;
      if (!ts_off_known) begin
        trace_fail($sformatf("bench: TS_NOW read %s with the timestamp offset unknown", where));
        return;
      end
      if (2 * k >= batch_entry_cyc.size()) begin
        trace_fail($sformatf("bench: TS_NOW read %s not seen entering the ring", where));
        return;
      end
      oldest = ts_oldest(sent);
      newest = counter_at(cyc);
      latest = counter_at(batch_entry_cyc[2 * k]);
      ok = low_only ? newest >= oldest && 64'(16'(value[15:0] - oldest[15:0])) <= newest - oldest
                    : value >= oldest && value <= newest;
      ahead = low_only ? 64'(16'(value[15:0] - oldest[15:0])) > latest - oldest : value > latest;
      ts_now_checks++;
      if (!ok && low_only)
        trace_fail($sformatf("TS_NOW bits 15:0 read %0d %s, the counter ran from %0d to %0d over the read", value[15:0],
                             where, oldest, newest));
      else if (!ok)
        trace_fail($sformatf("TS_NOW reads %0d %s, the counter ran from %0d to %0d over the read", value, where, oldest,
                             newest));
      else if (ahead && low_only)
        trace_fail($sformatf("TS_NOW bits 15:0 read %0d %s, newer than the counter %0d when the read entered the ring",
                             value[15:0], where, latest));
      else if (ahead)
        trace_fail($sformatf("TS_NOW reads %0d %s, newer than the counter %0d when the read entered the ring", value,
                             where, latest));
    endfunction

    // A status read may be refused until eight ring cycles after both domains are out of reset. Read k
    // of the last batch entered the ring 2 k cycles after its first flit and needs two more to reach
    // the top, which is the transit allowed on top of the eight.
    function void check_refusal(int k, int addr, string where);
      real free = cap_free_ns > ring_free_ns ? cap_free_ns : ring_free_ns;
      real entry = batch_entry_ns + 4.0 * RING_HALF_NS * k;
      if (batch_entry_ns < 0.0) trace_fail("bench: the batch's first flit was not seen entering the ring");
      else if (entry > free + 16.0 * RING_HALF_NS)
        trace_fail($sformatf("top read of %03h %s refused, sent %0.1f ring cycles after both domains left reset", addr,
                             where, (entry - free) / (2.0 * RING_HALF_NS)));
    endfunction

    task check_ts_now(string where);
      longint sent;
      for (int tries = 0; tries < 8; tries++) begin
        int errors = trace_errors;
        sent = cyc;
        for (int k = 0; k < 4; k++) q_access(TOP, 1, 1, 'hc + k, 16'h0, '0);
        run_batch();
        if (batch_ack[0] && batch_ack[1] && batch_ack[2] && batch_ack[3]) begin
          judge_ts_now({batch_read[3], batch_read[2], batch_read[1], batch_read[0]}, 0, sent, 0, where);
          return;
        end
        for (int k = 0; k < 4; k++) if (!batch_ack[k]) check_refusal(k, 'hc + k, where);
        if (trace_errors != errors) return;
      end
      trace_fail($sformatf("TS_NOW never read %s", where));
    endtask

    // Status reads from the first ring cycle after a reset, through the cycles in which the node may
    // refuse them and on until it must serve them. TS_NOW bits 15:0 are read every fourth ring cycle
    // so that one read lands in the first cycles in which the node serves again. FILL must lie within
    // fill_lo to fill_hi (fill_hi -1: the lines that can have been written since the top's reset
    // ended, at one word a cycle), and STATUS bit 4 must equal full unless full is -1.
    // With release_top the top is still held in reset and cap_rst_n rises just before the first flit
    // goes in, so that the flit enters at the first ring edge after the rise. Otherwise the caller
    // has just ended a ring reset, and the first flit enters at its third edge.
    task status_after_reset(string where, bit release_top, int fill_lo, int fill_hi, int full);
      int addrs[$];
      int last;
      longint sent;
      for (int k = 0; k < 3; k++) begin
        addrs.push_back('hc);
        addrs.push_back('h18);
        addrs.push_back('hc);
        addrs.push_back('h3);
      end
      for (int k = 0; k < 4; k++) addrs.push_back('hc + k);
      addrs.push_back('h18);
      addrs.push_back('h3);
      last = addrs.size() - 6;
      for (int tries = 0; tries < 3; tries++) begin
        int errors = trace_errors;
        sent = cyc;
        foreach (addrs[k]) q_access(TOP, 1, 1, addrs[k], 16'h0, '0);
        if (release_top && tries == 0)
          fork
            run_batch();
            begin
              wait (ring_busy);
              @(negedge ring_clk);
              cap_rst_req = 1;
            end
          join
        else run_batch();
        if (tries == 0) begin
          real lag = release_top ? batch_entry_ns - cap_rise_ns : batch_entry_ns - ring_free_ns;
          real free = cap_free_ns > ring_free_ns ? cap_free_ns : ring_free_ns;
          int refused = 0;
          if (release_top ? lag <= 0.0 || lag > 2.0 * RING_HALF_NS : lag < -0.01 || lag > 0.01)
            trace_fail($sformatf("bench: the first read %s entered the ring %0.2f ns after the reset ended", where, lag));
          while (refused < addrs.size() && !batch_ack[refused]) refused++;
          $display("status reads %s: %0d refused, the first served read entered %0.1f ring cycles after both domains left reset",
                   where, refused, (batch_entry_ns + 4.0 * RING_HALF_NS * refused - free) / (2.0 * RING_HALF_NS));
        end
        foreach (addrs[k]) begin
          bit [15:0] v = batch_read[k];
          if (!batch_ack[k]) check_refusal(k, addrs[k], where);
          else if (addrs[k] == 'hc && k < last) judge_ts_now({48'b0, v}, 1, sent, k, where);
          else if (addrs[k] == 'h18) begin
            int hi = fill_hi >= 0 ? fill_hi : int'((cyc - sync_end_e) / 4);
            if (v < fill_lo || v > hi)
              trace_fail($sformatf("FILL reads %0d %s, expected %0d to %0d", v, where, fill_lo, hi));
          end else if (addrs[k] == 'h3 && full >= 0 && v[4] != full[0])
            trace_fail($sformatf("STATUS reads %h %s, ring full expected %0d", v, where, full));
        end
        if (batch_ack[last] && batch_ack[last + 1] && batch_ack[last + 2] && batch_ack[last + 3]) begin
          judge_ts_now({batch_read[last + 3], batch_read[last + 2], batch_read[last + 1], batch_read[last]}, 0, sent,
                       last, where);
          return;
        end
        if (trace_errors != errors) return;
      end
      trace_fail($sformatf("TS_NOW never read %s", where));
    endtask

    // a top reset held for hold cycles, with the status reads from the first ring cycle after it
    task top_reset_status(string where, int hold = FAST_RESET_CYCLES, int fill_hi = -1);
      @(posedge cap_clk);
      cap_rst_req = 0;
      wait_cyc(hold);
      status_after_reset(where, 1, 0, fill_hi, 0);
    endtask

    // until cap_rst_n has fallen and risen again, and one edge more
    task wait_top_reset_end();
      while (pin_cap_rst) wait_cyc(1);
      while (!pin_cap_rst) wait_cyc(1);
      wait_cyc(1);
    endtask

    // partition status reads after a reset of either domain

    int status_addrs[$];
    bit [15:0] status_expected;
    bit [15:0] status_mask;
    bit [31:0] admitted_floor;
    bit [31:0] drops_floor;
    int unsigned status_refused = 0;
    int unsigned status_served = 0;
    int unsigned ring_status_refused = 0;
    int unsigned ring_status_served = 0;

    function string status_name(int addr);
      case (addr)
        'h3: return "STATUS";
        'h4: return "DROPS 15:0";
        'h5: return "DROPS 31:16";
        'h6: return "ADMITTED 15:0";
        'h7: return "ADMITTED 31:16";
        default: return $sformatf("sequencer %0d state", STATUS_SEQ);
      endcase
    endfunction

    // A served read must be current. After a partition reset that is STATUS 0x000c (lnk_idle and
    // lnk_ready seen, capture off until the next commit), counters at 0 plus what was traced since,
    // and the sequencer in stage A. After a ring reset the fast domain runs on, so capture and
    // lnk_ready seen stay set and a counter lies between its value before the reset and the traced count.
    function void judge_status_read(int n, int addr, bit [15:0] value, string where);
      bit [31:0] floor = addr == 'h4 || addr == 'h5 ? drops_floor : admitted_floor;
      bit [31:0] ceiling = traced_since_reset[n];
      longint span = longint'(ceiling) - longint'(floor);
      string name = status_name(addr);
      if (addr == 'h3) begin
        if ((value & status_mask) != (status_expected & status_mask))
          trace_fail($sformatf("ch%0d %s reads %h %s, expected %h (mask %h)", n, name, value, where, status_expected,
                               status_mask));
      end else if (addr == 'h47 + 8 * STATUS_SEQ) begin
        if (value[1:0] != 2'(seq_stage[n][STATUS_SEQ]))
          trace_fail($sformatf("ch%0d %s reads %h %s, the sequencer is in stage %0d", n, name, value, where,
                               seq_stage[n][STATUS_SEQ]));
      end else if (addr % 2 == 1) begin
        if (value < floor[31:16] || value > ceiling[31:16])
          trace_fail($sformatf("ch%0d %s reads %0d %s, expected %0d to %0d", n, name, value, where, floor[31:16],
                               ceiling[31:16]));
      end else if (longint'(16'(value - floor[15:0])) > span)
        trace_fail($sformatf("ch%0d %s reads %0d %s, expected %0d to %0d", n, name, value, where, floor[15:0],
                             ceiling[15:0]));
    endfunction

    // Six registers, twice. The first snapshot after a partition reset holds the partition's first
    // cycle, before it registers lnk_ready, and reads like the cleared copy. Only the third read of
    // the batch can meet it, so STATUS goes first and seventh.
    function void q_status_batch(int n);
      int addrs[6] = '{'h3, 'h6, 'h4, 'h7, 'h5, 'h47 + 8 * STATUS_SEQ};
      status_addrs.delete();
      for (int round = 0; round < 2; round++)
        foreach (addrs[k]) begin
          status_addrs.push_back(addrs[k]);
          q_access(n, 1, 1, addrs[k], 16'h0, '0);
        end
    endfunction

    // a refused read is repeated alone until it is served
    task judge_status_batch(int n, bit after_ring, string where);
      int missed[$];
      int refused = 0;
      foreach (status_addrs[k])
        if (!batch_ack[k]) begin
          refused++;
          missed.push_back(status_addrs[k]);
        end else judge_status_read(n, status_addrs[k], batch_read[k], where);
      $display("status reads of ch%0d %s: %0d of %0d refused", n, where, refused, status_addrs.size());
      if (after_ring) begin
        ring_status_refused += refused;
        ring_status_served += status_addrs.size() - refused;
      end else begin
        status_refused += refused;
        status_served += status_addrs.size() - refused;
      end
      foreach (missed[i]) begin
        bit ack = 0;
        bit [15:0] value;
        for (int tries = 0; tries < 8 && !ack; tries++) begin
          raw_access(n, 1, missed[i], 16'h0, ack, value);
          if (after_ring && ack) ring_status_served++;
          else if (after_ring) ring_status_refused++;
          else if (ack) status_served++;
          else status_refused++;
          if (ack) judge_status_read(n, missed[i], value, where);
        end
        if (!ack) trace_fail($sformatf("ch%0d %s read %s never acknowledged", n, status_name(missed[i]), where));
      end
    endtask

    // both halves from one copy: high, low, high, repeated if the high half changed
    task read_count(int n, int addr, output bit [31:0] value);
      for (int tries = 0; tries < 4; tries++) begin
        q_rd(n, addr + 1, 0, 0);
        q_rd(n, addr, 0, 0);
        q_rd(n, addr + 1, 0, 0);
        run_batch();
        value = {batch_read[0], batch_read[1]};
        if (batch_read[2] == batch_read[0]) return;
      end
      trace_fail($sformatf("ch%0d register %h: high half changed on every read", n, addr));
    endtask

    // tracing before the reset, so that the status differs from a cleared copy
    task status_before_reset(int n, string what);
      bit [15:0] status;
      bit [15:0] stage;
      read_count(n, 'h6, admitted_floor);
      read_count(n, 'h4, drops_floor);
      reg_read(n, 'h3, status);
      reg_read(n, 'h47 + 8 * STATUS_SEQ, stage);
      $display("ch%0d before %s: STATUS %h, ADMITTED %0d, DROPS %0d, sequencer %0d in stage %0d", n, what, status,
               admitted_floor, drops_floor, STATUS_SEQ, stage);
      if ((status & 16'h000b) != 16'h000a)
        trace_fail($sformatf("ch%0d STATUS reads %h before %s, capture on and lnk_ready seen expected", n, status, what));
      if (admitted_floor == 0) trace_fail($sformatf("bench: ch%0d ADMITTED 0 before %s", n, what));
      if (stage != 16'd2)
        trace_fail($sformatf("ch%0d sequencer %0d reads stage %0d before %s, 2 expected", n, STATUS_SEQ, stage, what));
    endtask

    // The node serves again at the third ring edge after the partition's own synchronizer lets go,
    // two cap_clk edges after ch_rst_nN rises. Rising ring edges lie at ring_phase_ns + 5 + 10 k ns.
    function real ch_serve_ns(int n);
      real sync_ns = ch_rise_ns[n] + half_ns + period_ns;
      real first_ns = ring_phase_ns + RING_HALF_NS;
      int edge_after = int'($floor((sync_ns - first_ns) / (2.0 * RING_HALF_NS))) + 1;
      return first_ns + 2.0 * RING_HALF_NS * real'(edge_after + 2);
    endfunction

    // Partition n alone in reset, released just after ring edge Q so that its node serves from
    // edge Q + 3. The batch enters hop edges earlier, which for P2 and P3 is before the release.
    task ch_reset_status(int n, string where);
      int hop = hop_of(n);
      real arrive_ns;
      @(posedge cap_clk);
      ch_rst_req[n] = 0;
      wait_cyc(FAST_RESET_CYCLES);
      @(posedge ring_clk);
      q_status_batch(n);
      fork
        begin
          repeat (4) @(posedge ring_clk);
          ch_rst_req[n] = 1;
        end
        begin
          repeat (6 - hop) @(posedge ring_clk);
          run_batch();
        end
      join
      arrive_ns = batch_entry_ns + 2.0 * RING_HALF_NS * real'(hop);
      if (arrive_ns < ch_serve_ns(n) - 0.01 || arrive_ns > ch_serve_ns(n) + 0.01)
        trace_fail($sformatf("bench: the first read %s reached the node %0.2f ns after it serves again", where,
                             arrive_ns - ch_serve_ns(n)));
      judge_status_batch(n, 0, where);
    endtask

    // every channel with one short record every third cycle
    task run_lightload();
      real rate;
      int unsigned marks = 0;
      bring_up();
      rd_mode = RD_READY;
      set_modes(M_SHORT);
      wait_cyc(400);
      begin
        int unsigned words0 = words_read;
        longint t0 = cyc;
        for (int k = 0; k < 4; k++) begin
          wait_cyc(600);
          check_ts_now("under light load");
        end
        wait_cyc(600);
        rate = real'(words_read - words0) / real'(cyc - t0);
      end

      // Reads 17 ring cycles apart meet every phase of the copy's renewal, so some are served in the
      // cycle right after a renewal.
      begin
        longint next_ring = ring_cyc;
        for (int k = 0; k < 12; k++) begin
          next_ring += 17;
          while (ring_cyc < next_ring) wait_ring(1);
          check_ts_now("in the ring phase sweep");
        end
      end
      set_modes(M_IDLE);
      wait_cyc(200);
      for (int n = 0; n < NCH; n++) marks += markers_total[n];
      $display("light load: %0d records and %0d markers decoded", records_total[0] + records_total[1] +
               records_total[2] + records_total[3], marks);
      $display("FIGURE lightload_words_per_cycle %0.4f", rate);
      if (marks != 0) trace_fail($sformatf("%0d overflow markers under light load", marks));
      if (rate >= 1.0) trace_fail($sformatf("light load takes %0.4f ring words a cycle, not below 1", rate));
      if (rate < 0.5) trace_fail($sformatf("light load gives only %0.4f ring words a cycle", rate));
      if (ts_now_checks != 16) trace_fail($sformatf("TS_NOW judged %0d times, not 16", ts_now_checks));
      for (int n = 0; n < NCH; n++) begin
        q_rd(n, 4, 0);
        q_rd(n, 5, 0);
      end
      run_batch();
      finish_checks();
    endtask

    // a top reset with the readout in the state the caller left; rd_ready follows rd_mode after it
    task readout_reset(string what, int after_mode, int hold = FAST_RESET_CYCLES);
      fork
        top_reset_status($sformatf("after a top reset %s", what), hold);
        begin
          wait_top_reset_end();
          rd_mode = after_mode;
          first_beat_after_reset = -1;
          for (int k = 0; k < 300 && first_beat_after_reset < 0; k++) wait_cyc(1);
          $display("top reset %s: cap_rst_n rose at edge %0d, first beat taken at edge %0d", what, cap_rise_e,
                   first_beat_after_reset);
          if (first_beat_after_reset < 0) trace_fail($sformatf("no beat within 300 cycles of a top reset %s", what));
        end
      join
    endtask

    // readout: a backlog at one beat a cycle, a long stall, rd_ready toggling and at random, top resets
    // during transfers
    task run_readout();
      bit [15:0] fill;
      bring_up();
      rd_mode = RD_READY;

      // With the merge writing a word every cycle, a backlog of B lines drains at two words a cycle
      // in 4 B cycles, with a beat taken in every one of them. FILL can be older than the backlog
      // at release, never newer.
      set_modes(M_SAT);
      wait_cyc(300);
      rd_mode = RD_STALL;
      wait_cyc(700);
      reg_read(TOP, 'h18, fill);
      while (fill < 200) begin
        wait_cyc(20);
        reg_read(TOP, 'h18, fill);
      end
      drain_len = 0;
      drain_watch = 1;
      rd_mode = RD_READY;
      for (int k = 0; k < 8 * 1024 && drain_watch; k++) wait_cyc(1);
      $display("backlog of at least %0d lines: a beat in each of %0d cycles", fill, drain_len);
      $display("FIGURE backlog_cycles_per_line %0.3f", real'(drain_len) / real'(fill));
      if (drain_watch) trace_fail("backlog never drained");
      else if (drain_len + 8 < 4 * fill || drain_len > 4 * (fill + 80))
        trace_fail($sformatf("a backlog of at least %0d lines gave a beat every cycle for %0d cycles", fill, drain_len));

      // rd_ready low for 3000 cycles with a beat offered, then high
      set_modes(M_SHORT);
      rd_mode = RD_STALL;
      hold_max = 0;
      wait_cyc(3000);
      $display("FIGURE readout_hold_cycles %0d", hold_max);
      if (hold_max < 2900) trace_fail($sformatf("the stall held a beat for only %0d cycles", hold_max));
      rd_mode = RD_READY;
      wait_cyc(1200);

      // rd_ready toggling in both phases, then at random
      set_modes(M_SAT);
      rd_mode = RD_TOGGLE;
      rd_phase = 0;
      wait_cyc(700);
      rd_phase = 1;
      wait_cyc(700);
      rd_mode = RD_RANDOM;
      rd_pct = 25;
      wait_cyc(700);
      rd_pct = 85;
      wait_cyc(700);
      rd_pct = 60;
      rd_mode = RD_READY;
      wait_cyc(400);

      // top resets: with a beat held, between the two beats of a line, at full rate with rd_ready high
      // through the reset, and with rd_ready toggling through it
      rd_mode = RD_STALL;
      wait_cyc(100);
      if (rd_valid !== 1'b1) trace_fail("bench: no beat offered before the reset");
      readout_reset("with a beat held", RD_READY, 400);
      wait_cyc(300);
      rd_budget = beat_parity == 0 ? 1 : 2;
      rd_mode = RD_COUNT;
      wait_cyc(60);
      if (beat_parity != 1 || rd_valid !== 1'b1) trace_fail("bench: the second beat of a line is not held");
      readout_reset("between the beats of a line", RD_READY);
      wait_cyc(300);
      rd_ready_in_reset = 1;
      readout_reset("with rd_ready high", RD_READY);
      wait_cyc(300);
      rd_mode = RD_TOGGLE;
      readout_reset("with rd_ready toggling", RD_TOGGLE);
      rd_ready_in_reset = 0;
      rd_mode = RD_READY;
      wait_cyc(300);
      $display("%0d beats handed over while a reset reached the readout", beats_dropped);
      finish_checks();
    endtask

    // backlog drained while the merge writes at irregular spacing
    // The window runs from the first beat taken with rd_ready high, which is the beat held through the
    // stall, to the last of the 2 B beats of the B lines stored at the release. A beat must be taken in
    // every cycle of it. Lines written later follow the backlog, so the catch-up with the writer falls
    // outside the window.
    task run_drain();
      int chan;
      int unsigned lines_total = 0;
      int unsigned cycles_total = 0;
      int unsigned gaps_total = 0;
      chan = urange(RNG_CTRL, NCH);
      bring_up(4'(1 << chan));
      $display("drain: ch%0d traces every command, the other channels are idle", chan);
      q_filter(chan, 0, 1, 2'b11, 32'hffff_ffff, 35'h0, 35'h7_ffff_ffff, 16'h0000, 16'hffff);
      run_batch();
      commit(5'(1 << chan));
      rd_mode = RD_READY;
      wait_cyc(200);

      for (int round = 0; round < 6; round++) begin
        bit [15:0] fill, settled;
        int unsigned target = 378;
        string rates;
        longint limit, redraw;

        // backlog
        if (round > 0) target += urange(RNG_CTRL, 400);
        rd_mode = RD_STALL;
        far_pct = 100;
        mode[chan] = M_FAR;
        reg_read(TOP, 'h18, fill);
        while (fill < target) begin
          wait_cyc(20);
          reg_read(TOP, 'h18, fill);
        end
        mode[chan] = M_IDLE;
        wait_cyc(300);

        // The status copy can lag by eight ring cycles, so two reads farther apart must agree before
        // FILL is taken as the backlog.
        reg_read(TOP, 'h18, fill);
        wait_ring(10);
        reg_read(TOP, 'h18, settled);
        if (settled != fill || fill < target)
          trace_fail($sformatf("bench: FILL read %0d and then %0d with the taps quiet, target %0d", fill, settled,
                               target));

        // drain with irregular writes
        backlog_cycles = 0;
        backlog_gaps = 0;
        backlog_first_gap = -1;
        far_pct = 2 + urange(RNG_CTRL, 49);
        rates = $sformatf("%0d", far_pct);
        mode[chan] = M_FAR;
        wait_cyc(1);
        backlog_beats = 2 * fill;
        rd_mode = RD_READY;
        limit = cyc + 8 * fill + 1000;
        redraw = cyc + 100 + urange(RNG_CTRL, 201);
        while (backlog_beats > 0 && cyc < limit) begin
          wait_cyc(1);
          if (cyc >= redraw) begin
            far_pct = 2 + urange(RNG_CTRL, 49);
            rates = {rates, $sformatf(" %0d", far_pct)};
            redraw = cyc + 100 + urange(RNG_CTRL, 201);
          end
        end
        mode[chan] = M_IDLE;
        $display("drain round %0d: backlog of %0d lines, %0d beats in %0d cycles (%0d gap cycles); rates %s %%", round,
                 fill, 2 * fill - backlog_beats, backlog_cycles, backlog_gaps, rates);
        if (backlog_beats > 0) begin
          trace_fail($sformatf("backlog of %0d lines still had %0d beats to send after %0d cycles", fill, backlog_beats,
                               backlog_cycles));
          backlog_beats = 0;
        end else if (backlog_gaps > 0)
          trace_fail($sformatf("backlog of %0d lines left in %0d cycles with %0d gap cycles, the first at edge %0d",
                               fill, backlog_cycles, backlog_gaps, backlog_first_gap));
        lines_total += fill;
        cycles_total += backlog_cycles;
        gaps_total += backlog_gaps;
        wait_ring_empty();
      end

      $display("FIGURE drain_gap_cycles %0d", gaps_total);
      $display("FIGURE drain_cycles_per_line %0.3f", real'(cycles_total) / real'(lines_total));
      finish_checks();
    endtask

    // A preset loads the counter only with the merge empty, so the last word of the old time base is
    // written into the ring before the load edge. Each attempt ends capture on channel 0 with a word
    // that completes a line, one cycle earlier than in the attempt before, so that the preset's quiet
    // test meets the word at each stage on its way to the ring, until a preset is done. The line's
    // rd_valid gives the word's write edge, and the first record after the preset the load edge.
    task preset_merge_sweep();
      bit done = 0;
      int attempts = 0;
      int refused = 0;
      // an xtrig moves sequencer 0 of channel 0 to stage B, and the next command of filter 0 stops capture
      q_seq(0, 0, 32'h1000_0000, 1, 32'h0000_0001, 1, 5'b10010);
      run_batch();
      commit(5'b00001);
      rd_mode = RD_READY;
      for (int d = SWEEP_LATE; d >= SWEEP_EARLY && !done; d--) begin
        bit [15:0] st;
        bit [63:0] value = 64'h8000_0100_0000_0000 + 64'(attempts) * 64'h1_0000_0000;
        bit [17:0] row = 18'h2_0000 + 18'(attempts * 300);
        longint test_e;
        longint write_e;
        attempts++;
        force_capture(4'b0001, 1);
        for (int k = 0; k < 4; k++) q_wr(TOP, 4 + k, value[16 * k +: 16]);
        run_batch();
        wait_cyc(100);
        @(posedge ring_clk);
        cap_align();
        preset_write_e = cyc;
        fork
          begin
            q_wr(TOP, 8, 16'h0001);
            run_batch();
          end
          begin
            // an absolute record in two words and a delta record fill columns 0 to 2
            lone_cmd[0] = make_cmd(5'd6, 6'd11, row, 11'h001, 16'h0777, 8'h00);
            lone_req[0] = 1;
            wait_cyc(10);
            lone_cmd[0] = make_cmd(5'd7, 6'd11, row, 11'h002, 16'h0777, 8'h00);
            lone_req[0] = 1;
            wait_cyc(10);
            xt_req[0] = 1;
            wait_cyc(20 + d);
            lone_cmd[0] = make_cmd(5'd8, 6'd11, row, 11'h003, 16'h0777, 8'h00);
            lone_req[0] = 1;
            wait_cyc(2);
            test_e = lone_e[0];
          end
        join
        wait_ring(4);
        reg_read(TOP, 3, st);
        for (int k = 0; k < 8 && st[1]; k++) begin
          wait_ring(2);
          reg_read(TOP, 3, st);
        end
        write_e = col3_rise - 3;
        if (col3_tap_e != test_e) begin
          trace_fail($sformatf("bench: the word of tap edge %0d did not end a line", test_e));
          break;
        end
        if (st[3:1] == 3'b010) begin
          refused++;
          continue;
        end
        if (st[3:1] != 3'b100) begin
          trace_fail($sformatf("preset attempt %0d: STATUS %h", attempts, st));
          break;
        end
        done = 1;
        settle_lone_markers();
        order_have_last = 0;
        ts_off_known = 0;
        preset_learn = 1;
        preset_value = value;
        force_capture(4'b0001, 1);
        lone_cmd[0] = make_cmd(5'd9, 6'd12, row, 11'h004, 16'h0777, 8'h00);
        lone_req[0] = 1;
        wait_cyc(150);
        if (!ts_off_known) trace_fail("no record after the preset");
        else begin
          // a command registered k cycles after the load carries value + k - 1
          longint load_e = longint'(value - ts_off) - 1;
          $display("preset sweep: done at attempt %0d after %0d refused, last word of the old time base (tap edge %0d) written at edge %0d, counter loaded at edge %0d",
                   attempts, refused, test_e, write_e, load_e);
          $display("FIGURE preset_load_after_last_write_cycles %0d", load_e - write_e);
          if (write_e >= load_e)
            trace_fail($sformatf("counter loaded at edge %0d while a word stayed in the merge until edge %0d", load_e,
                                 write_e));
        end
      end
      if (!done) trace_fail($sformatf("no preset of the sweep was done in %0d attempts", attempts));
      if (refused == 0) trace_fail("the sweep began with a preset done");
      q_seq(0, 0, 0, 0, 0, 0, 0);
      run_batch();
      commit(5'b00001);
    endtask

    // resets in every cycle of a commit crossing into the fast domains
    task run_xfer();
      bring_up();
      rd_mode = RD_READY;
      set_modes(M_SC0);
      for (int k = 0; k < 8; k++) begin
        int n = k % 4;
        bit ack;
        bit [15:0] v;
        q_wr(n, 1, 1);
        run_batch();
        mode[n] = M_IDLE;
        quiet[n] = 1;
        fork
          raw_access(n, 1'b0, 'h002, 16'h0001, ack, v);
          begin
            wait_ring(1 + hop_of(n));
            wait_cyc(6 * k);
            ch_reset(n);
          end
        join
        quiet[n] = 0;
        mode[n] = M_SC0;
        wait_cyc(300);
        commit(5'(1 << n));
        wait_cyc(200);
      end
      // a ring reset during a commit must not change the live settings
      for (int k = 0; k < 5; k++) begin
        int n = k % 4;
        q_default_filters(n);
        q_wr(n, 1, 1);
        run_batch();
        mode[n] = M_IDLE;
        quiet[n] = 1;
        ring_send_raw(n, 1'b0, 2, 16'h0001, 1 + hop_of(n) + k);
        ring_busy = 0;
        wait_ring(4);
        ring_monitor_on = 1;
        quiet[n] = 0;
        mode[n] = M_SC0;
        wait_cyc(400);
      end
      finish_checks();
    endtask


    function void setup();
      for (int s = 0; s < NCH + 3; s++) rng_state[s] = 64'h9e37_79b9_7f4a_7c15 * 64'(seed * 16 + s + 1);
      for (int s = 0; s < NCH + 3; s++) void'(rnd(s));
      ring_phase_ns = real'(urange(RNG_CTRL, 9000)) / 1000.0 + 0.5;
      half_ns = period_ns / 2.0;
      for (int n = 0; n < NCH; n++) begin
        pin_c0[n] = '0;
        pin_c1[n] = '0;
        mode[n] = M_IDLE;
        coder[n] = new();
        dec[n] = new($sformatf("ch%0d", n), n, 0, 0);
        ch_rise_e[n] = 0;
        clean_since_reset[n] = 1;
        for (int sc = 0; sc < 2; sc++)
          for (int k = 0; k < 4; k++) bank_pool[n][sc][k] = 6'(rnd(n));
        for (int key = 0; key < 128; key++) begin
          gen_row[n][key] = 18'(rnd(n));
          gen_tag[n][key] = gen_tagval(n);
        end
      end
    endfunction
  endclass

  bench tb = new();

  always @(posedge cap_clk) cyc = cyc + 1;
  always @(posedge ring_clk) ring_cyc = ring_cyc + 1;
  always @(negedge cap_clk) begin
    tb.check_xtrig();
    tb.readout_step();
    tb.drive_resets();
    tb.drive_taps();
    rd_ready = tb.pin_ready;
    cap_rst_n = tb.pin_cap_rst;
    ch_rst_n = tb.pin_ch_rst;
    tap_sc0_valid = tb.pin_v0;
    tap_sc1_valid = tb.pin_v1;
    xtrig_in = tb.pin_xt;
    for (int n = 0; n < NCH; n++) begin
      tap_sc0_cmd[n] = tb.pin_c0[n];
      tap_sc1_cmd[n] = tb.pin_c1[n];
    end
  end
  // Every pin is written here and in the processes below, never inside the class: Verilator does not wake the
  // design's logic for a port written from a class method.
  // The ring host's tasks run here too.
  initial forever begin
    wait (batch_req);
    tb.begin_batch();
    batch_entry_ns = -1.0;
    batch_entry_cyc.delete();
    batch_live = 1;
    ring_run();
    batch_live = 0;
    tb.end_batch();
    while (tb.retry_node.size() > 0) begin
      retry_node = tb.retry_node.pop_front();
      retry_addr = tb.retry_addr.pop_front();
      retry_data = tb.retry_data.pop_front();
      ring_write(3'(tb.hop_of(retry_node)), 10'(retry_addr), retry_data);
      tb.shadow_write(retry_node, retry_addr, retry_data);
    end
    batch_req = 0;
  end

  // the edge at which a batch's first flit enters the ring
  always @(posedge ring_clk)
    if (batch_live && batch_entry_ns < 0.0 && ring_in_valid === 1'b1) batch_entry_ns = $realtime;

  // cap_clk cycle at the entry of each flit of a batch
  always @(posedge ring_clk)
    if (batch_live && ring_in_valid === 1'b1) batch_entry_cyc.push_back(cyc);

  // a ring node first acts at the third edge after ring_rst_n rises
  always @(negedge ring_clk)
    if (ring_script.size() > 0) begin
      ring_step = ring_script.pop_front();
      if (ring_step[17] && ring_rst_n !== 1'b1) tb.ring_free_ns = $realtime + 5.0 * RING_HALF_NS;
      if (!ring_step[17] && ring_rst_n === 1'b1) begin
        tb.ring_free_ns = NEVER_NS;
        tb.ring_fall_e = cyc;
      end
      ring_rst_n = ring_step[17];
      ring_in_valid = ring_step[16];
      ring_in_data = ring_step[15:0];
    end


  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    tb.setup();
    ring_nodes = 5;
    $display("test %s seed %0d: cap_clk and ch_clk %0.3f ns, ring_clk phase %0.3f ns", test_name, seed, period_ns,
             ring_phase_ns);
    fork
      // The channel clocks toggle in the same process and time step as cap_clk. In silicon the
      // partition captures what the top launches at the next ch_clk edge (its hold margin covers the
      // 0 to 150 ps skew), and a zero-delay model gives that only with coincident edges.
      forever begin
        #(half_ns);
        cap_clk = ~cap_clk;
        ch_clk = {NCH{cap_clk}};
      end
      begin
        #(ring_phase_ns);
        forever #(RING_HALF_NS) ring_clk = ~ring_clk;
      end
    join_none
  end

  // watchdog
  initial begin
    #100000;
    trace_fail("watchdog: the run did not finish in 100 us");
    $finish;
  end

  initial begin
    #1;
    case (test_name)
      "workload": tb.run_workload();
      "latency": tb.run_latency();
      "stall": tb.run_stall();
      "overflow": tb.run_overflow();
      "resets": tb.run_resets();
      "ringfull": tb.run_ringfull();
      "preset": tb.run_preset();
      "xfer": tb.run_xfer();
      "solo": tb.run_solo();
      "lightload": tb.run_lightload();
      "readout": tb.run_readout();
      "drain": tb.run_drain();
      default: trace_fail($sformatf("unknown test %s", test_name));
    endcase
    $display("cycles %0d, words %0d, nulls %0d, lines %0d", cyc, tb.words_read, tb.nulls_read, tb.lines_read);
    if (trace_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", trace_errors);
    $finish;
  end

endmodule
