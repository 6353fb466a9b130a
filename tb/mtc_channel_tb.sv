`timescale 1ns / 1ps

// Partition bench: plays the top's side of the link and the ring host, and checks every
// link cycle, pulse and register read against a cycle model of the tap, filters and sequencers.
module mtc_channel_tb;
  import mtc_trace_pkg::*;

  localparam int NUM_FILTERS = 28;
  localparam int RESET_CYCLES = 57;
  localparam bit [15:0] ID_VALUE = {8'(NUM_FILTERS), 8'h01};

  // register map
  localparam bit [9:0] REG_ID = 10'h000;
  localparam bit [9:0] REG_CTRL = 10'h001;
  localparam bit [9:0] REG_COMMIT = 10'h002;
  localparam bit [9:0] REG_STATUS = 10'h003;
  localparam bit [9:0] REG_DROPS = 10'h004;
  localparam bit [9:0] REG_ADMITTED = 10'h006;

  function automatic bit [9:0] seq_reg(int n, int k);
    return 10'(12'h040 + 8 * n + k);
  endfunction

  function automatic bit [9:0] filt_reg(int i, int k);
    return 10'(12'h100 + 16 * i + k);
  endfunction

  // clocks
  real ch_period = 0.714;
  real ring_period = 10.0;
  real ring_phase;
  logic ch_clk = 0;
  logic ring_clk = 0;

  // ports
  logic ch_rst_n = 0;
  logic ring_rst_n = 0;
  logic tap_sc0_valid = 0;
  logic tap_sc1_valid = 0;
  logic [63:0] tap_sc0_cmd = '0;
  logic [63:0] tap_sc1_cmd = '0;
  logic xtrig_in = 0;
  logic xtrig_out;
  logic lnk_valid;
  logic [127:0] lnk_word;
  logic [63:0] lnk_ts;
  logic lnk_online;
  logic lnk_idle;
  logic lnk_ready = 0;
  logic lnk_credit = 0;
  logic [63:0] ts = '0;
  logic ts_preset = 0;
  logic [3:0] trig_up;
  logic [3:0] trig_down = '0;
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  mtc_channel dut (.*);

  `include "mtc_ring_host.svh"

  string test = "workload";
  bit show_ports = 0;
  int seed = 1;

  initial begin
    real period_arg;
    if ($value$plusargs("period_ns=%f", period_arg)) ch_period = period_arg;
    if ($value$plusargs("ring_ns=%f", period_arg)) ring_period = period_arg;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    show_ports = $test$plusargs("show_ports");
    void'($value$plusargs("error_limit=%d", trace_error_limit));
    void'($urandom(seed));
    ring_phase = 0.1 + 0.00713 * $urandom_range(0, 1000);
  end

  initial begin
    #0.001;
    forever #(ch_period / 2) ch_clk = ~ch_clk;
  end

  initial begin
    #0.001;
    #(ring_phase);
    forever #(ring_period / 2) ring_clk = ~ring_clk;
  end

  // watchdog
  initial begin
    #2_000_000;
    trace_fail("watchdog: run did not finish");
    $finish;
  end

  // ------------------------------------------------------------------
  // Model of the live configuration and the front

  typedef struct {
    bit [31:0] mask_a;
    bit [15:0] count_a;
    bit [31:0] mask_b;
    bit [15:0] count_b;
    bit [4:0] action;
  } seq_cfg_t;

  trace_filter_t shadow_filter [NUM_FILTERS];
  trace_filter_t live_filter [NUM_FILTERS];
  seq_cfg_t shadow_seq [4];
  seq_cfg_t live_seq [4];
  bit shadow_ctrl = 0;
  bit live_ctrl = 0;

  // sequencer state
  bit [1:0] seq_stage [4];
  int unsigned seq_count [4];

  // capture state per tap cycle
  typedef enum bit [1:0] {CAP_OFF, CAP_ON, CAP_MAYBE} cap_e;
  cap_e cap = CAP_OFF;
  int maybe_group = 0;
  longint maybe_until = 0;
  bit start_wait_preset = 0;
  int cap_epoch = 0;
  longint last_stop_tap = -1;
  cap_e cap_at_ts [bit [63:0]];
  longint tap_at_ts [bit [63:0]];

  // expected traced commands, oldest first
  typedef struct {
    bit [63:0] ts;
    bit sc;
    bit [63:0] cmd;
    longint tap;
    bit optional;
    bit held;
    int group;
    int epoch;
  } exp_t;
  exp_t expected[$];

  // optional groups: a START group is skipped up to some point and then traced, a STOP group the reverse
  typedef enum bit {GRP_START, GRP_STOP} grp_kind_e;
  grp_kind_e group_kind [int];
  bit group_locked [int];
  longint group_first [int];
  longint group_last [int];
  int next_group = 1;

  function automatic int new_group(grp_kind_e kind);
    int g = next_group++;
    group_kind[g] = kind;
    group_locked[g] = 0;
    group_first[g] = -1;
    group_last[g] = -1;
    return g;
  endfunction

  // output pulses due, by cycle
  bit [3:0] up_due [longint];
  bit pulse_due [longint];

  // bench state
  longint cyc = 0;
  bit checks_on = 0;
  bit seq_check = 1;
  bit quiet = 0;
  bit commit_window = 0;
  bit apply_commit = 0;
  bit drops_allowed = 0;
  int start_window = 64;
  bit [7:0] rst_hist = '0;
  longint amb_until = -1;
  longint held_until = -1;
  longint last_cap_change = 0;
  cap_e cap_before = CAP_OFF;
  bit [3:0] trig_down_force = 0;
  longint ts_jump = 0;

  // link side of the top
  bit top_in_reset = 1;
  int outstanding = 0;
  int queue_words = 0;
  int pop_percent = 100;
  bit credits_on = 1;
  int credit_gap = 0;
  int credit_wait = 0;
  int ready_low = 0;
  int unsigned words_sent = 0;
  bit last_online = 0;
  bit mono_valid = 0;
  bit [63:0] mono_ts;
  int quiet_cycles = 0;
  int bound_quiet = 0;
  bit [63:0] ts_history[$];
  longint last_trace_tap = 0;

  // checker of the decoded stream
  trace_decoder decoder;
  trace_coder coder;
  int coder_epoch = -1;
  int unsigned admitted_count = 0;
  int unsigned refused_count = 0;
  int unsigned ambiguous = 0;
  bit count_exact = 1;
  longint last_admit_tap = -1;
  bit marker_open = 0;
  bit marker_needs_record = 0;
  bit marker_lone = 0;
  bit [63:0] marker_ts;
  int unsigned lone_markers = 0;
  bit [63:0] last_lone_ts;
  bit lone_seen = 0;
  int unsigned markers_seen = 0;

  // workload figure window
  longint fig_lo = -1;
  longint fig_hi = -1;
  int unsigned fig_count = 0;

  // traffic
  typedef enum {TR_NONE, TR_WORKLOAD, TR_POOL, TR_SAMEBANK, TR_ATOMIC} traffic_e;
  traffic_e traffic = TR_NONE;
  int density = 50;
  bit xtrig_level = 0;
  int xtrig_percent = 0;
  int down_percent = 0;
  bit [63:0] pool_addr[$];
  bit [15:0] pool_tag[$];
  bit [4:0] pool_op[$];
  bit [63:0] same_cmd [2];
  bit [1:0] walk_down;
  trace_filter_t atomic_old;
  trace_filter_t atomic_new;
  int atomic_old_group = 0;
  int atomic_new_group = 0;
  bit atomic_on = 0;

  initial begin
    decoder = new("link", 0, 0);
    coder = new();
    for (int i = 0; i < NUM_FILTERS; i++) begin
      shadow_filter[i] = '0;
      live_filter[i] = '0;
    end
    for (int n = 0; n < 4; n++) begin
      shadow_seq[n] = '{default: 0};
      live_seq[n] = '{default: 0};
    end
  end

  function automatic bit active_at(int back);
    return rst_hist[back] && rst_hist[back + 1];
  endfunction

  // the partition's fast domain as the model sees it
  function automatic bit ch_active();
    return active_at(0) && rst_hist[2];
  endfunction

  function automatic void clear_live();
    for (int i = 0; i < NUM_FILTERS; i++) live_filter[i] = '0;
    for (int n = 0; n < 4; n++) begin
      live_seq[n] = '{default: 0};
      seq_stage[n] = 0;
      seq_count[n] = 0;
    end
    live_ctrl = 0;
    cap = CAP_OFF;
    start_wait_preset = 0;
  endfunction

  // a capture start or stop fired for this tap cycle, applying from the next
  function automatic void capture_change(bit start, bit stop);
    if (stop) begin
      if (cap != CAP_OFF) last_stop_tap = cyc + 1;
      cap = CAP_OFF;
      start_wait_preset = 0;
      return;
    end
    if (!start || cap != CAP_OFF) return;
    if (ts_preset) begin
      start_wait_preset = 1;
      return;
    end
    cap_epoch++;
    if (drops_allowed) begin
      cap = CAP_MAYBE;
      maybe_group = new_group(GRP_START);
      maybe_until = cyc + start_window;
    end else
      cap = CAP_ON;
  endfunction

  // one tap cycle of the model: events, sequencers, capture and the traced commands
  function automatic void model_tap();
    bit [31:0] events = '0;
    bit start = 0;
    bit stop = 0;
    bit [1:0] valid = {tap_sc1_valid, tap_sc0_valid};
    bit [63:0] cmd [2];
    cmd[0] = tap_sc0_cmd;
    cmd[1] = tap_sc1_cmd;

    if (!ch_active()) begin
      clear_live();
      return;
    end

    if (cap == CAP_MAYBE && cyc >= maybe_until) cap = CAP_ON;
    if (start_wait_preset && !ts_preset) begin
      start_wait_preset = 0;
      cap_epoch++;
      cap = CAP_MAYBE;
      maybe_group = new_group(GRP_START);
      maybe_until = cyc + 3;
    end
    // the partition may apply a commit anywhere in its window, so a marker there may be lone
    cap_at_ts[ts] = commit_window ? CAP_MAYBE : cap;
    tap_at_ts[ts] = cyc;

    // traced commands
    for (int s = 0; s < 2; s++) begin
      bit selected = 0;
      exp_t e;
      for (int i = 0; i < NUM_FILTERS; i++)
        if (valid[s] && filter_match(live_filter[i], s[0], cmd[s])) begin
          selected = 1;
          events[i] = 1;
        end
      if (atomic_on && s == 1 && valid[s] && filter_match(atomic_new, 1, cmd[s])) selected = 1;
      if (!selected || cap == CAP_OFF) continue;
      e.ts = ts;
      e.sc = s[0];
      e.cmd = cmd[s];
      e.tap = cyc;
      e.optional = cap == CAP_MAYBE;
      e.group = cap == CAP_MAYBE ? maybe_group : 0;
      e.epoch = cap_epoch;
      // The top holds ts at 0 in reset, and the partition may admit the last few of these
      // tap cycles once the first credit is back, so they can go either way.
      e.held = top_in_reset || cyc <= held_until;
      if (e.held) begin
        e.optional = 1;
        e.group = 0;
      end
      if (atomic_on && s == 0 && filter_match(atomic_old, 0, cmd[s])) begin
        e.optional = 1;
        e.group = atomic_old_group;
      end
      if (atomic_on && s == 1 && filter_match(atomic_new, 1, cmd[s])) begin
        e.optional = 1;
        e.group = atomic_new_group;
      end
      last_trace_tap = cyc;
      if (cyc < amb_until) ambiguous++;
      else expected.push_back(e);
    end
    events[28] = xtrig_in;

    // sequencers
    for (int n = 0; n < 4; n++) begin
      bit [31:0] ev = events;
      bit fire = 0;
      ev[29] = trig_down[n];
      case (seq_stage[n])
        0: if ((ev & live_seq[n].mask_a) != 0) begin
          seq_count[n]++;
          if (seq_count[n] >= (live_seq[n].count_a == 0 ? 1 : live_seq[n].count_a)) begin
            seq_stage[n] = 1;
            seq_count[n] = 0;
          end
        end
        1: if ((ev & live_seq[n].mask_b) != 0) begin
          seq_count[n]++;
          if (seq_count[n] >= (live_seq[n].count_b == 0 ? 1 : live_seq[n].count_b)) begin
            fire = 1;
            seq_count[n] = 0;
            seq_stage[n] = live_seq[n].action[4] ? 2'd0 : 2'd2;
          end
        end
        default: ;
      endcase
      if (fire) begin
        start |= live_seq[n].action[0];
        stop |= live_seq[n].action[1];
        if (live_seq[n].action[2]) pulse_due[cyc + 3] = 1;
        if (live_seq[n].action[3]) up_due[cyc + 3][n] = 1;
      end
    end
    capture_change(start, stop);

    if (apply_commit) begin
      apply_commit = 0;
      live_filter = shadow_filter;
      live_seq = shadow_seq;
      for (int n = 0; n < 4; n++) begin
        seq_stage[n] = 0;
        seq_count[n] = 0;
      end
      // only a change of CTRL.capture_on starts or stops capture
      capture_change(shadow_ctrl && !live_ctrl, !shadow_ctrl && live_ctrl);
      live_ctrl = shadow_ctrl;
    end
  endfunction

  // ------------------------------------------------------------------
  // Matching of decoded records against the traced commands

  function automatic bit precedes(exp_t e, bit [63:0] ts_value, bit sc);
    return e.ts < ts_value || (e.ts == ts_value && e.sc < sc);
  endfunction

  function automatic void skip_entry(exp_t e, string why);
    if (!e.optional) begin
      trace_fail($sformatf("traced command sc%0d %h of ts %0d (tap %0d) missing: %s", e.sc, e.cmd, e.ts, e.tap, why));
      return;
    end
    if (e.group != 0 && group_kind[e.group] == GRP_START && group_locked[e.group])
      trace_fail($sformatf("command sc%0d %h of ts %0d missing after capture had started", e.sc, e.cmd, e.ts));
    if (e.group != 0 && group_kind[e.group] == GRP_STOP) group_locked[e.group] = 1;
  endfunction

  function automatic void match_command(trace_rec r);
    trace_rec ref_rec;
    if (marker_needs_record && r.ts != marker_ts)
      trace_fail($sformatf("marker of ts %0d not followed by its record (next has ts %0d)", marker_ts, r.ts));
    if (marker_lone && r.ts == marker_ts)
      trace_fail($sformatf("marker sent after a stop carries the timestamp %0d of a record", r.ts));
    marker_open = 0;
    marker_needs_record = 0;
    marker_lone = 0;
    ambiguous = 0;
    forever begin
      exp_t e;
      if (expected.size() == 0) begin
        trace_fail($sformatf("record with no traced command: %s", r.show()));
        return;
      end
      e = expected[0];
      if (precedes(e, r.ts, r.sc) || e.held && e.ts == r.ts && (e.sc != r.sc || e.cmd != r.cmd)) begin
        skip_entry(e, $sformatf("next record is %s", r.show()));
        void'(expected.pop_front());
        continue;
      end
      if (e.ts != r.ts || e.sc != r.sc || e.cmd != r.cmd) begin
        trace_fail($sformatf("record %s, expected sc%0d %h ts %0d", r.show(), e.sc, e.cmd, e.ts));
        void'(expected.pop_front());
        return;
      end
      void'(expected.pop_front());
      if (e.group != 0) begin
        if (group_kind[e.group] == GRP_STOP && group_locked[e.group])
          trace_fail($sformatf("command of ts %0d traced after its filter had changed", e.ts));
        if (group_kind[e.group] == GRP_START) group_locked[e.group] = 1;
        if (group_first[e.group] < 0) group_first[e.group] = e.tap;
        group_last[e.group] = e.tap;
      end
      if (lone_seen && e.optional && e.group != 0 && group_kind[e.group] == GRP_START && e.ts <= last_lone_ts)
        trace_fail($sformatf("capture started at ts %0d before the lone marker of ts %0d had gone", e.ts, last_lone_ts));
      if (e.epoch != coder_epoch) begin
        coder.clear();
        coder_epoch = e.epoch;
      end
      ref_rec = coder.code_cmd(e.sc, e.cmd, e.ts);
      if (ref_rec.bits != r.bits)
        trace_fail($sformatf("record bits of %s differ from the reference %s", r.show(), ref_rec.show()));
      admitted_count++;
      last_admit_tap = e.tap;
      if (e.tap >= fig_lo && e.tap < fig_hi) fig_count++;
      return;
    end
  endfunction

  function automatic void match_marker(trace_rec r);
    int unsigned certain = 0;
    int unsigned optional = 0;
    longint first_tap = -1;
    cap_e at_marker = cap_at_ts.exists(r.ts) ? cap_at_ts[r.ts] : CAP_MAYBE;
    markers_seen++;
    if (!drops_allowed) trace_fail($sformatf("refusal with the link never short of credits: %s", r.show()));
    if (marker_needs_record) trace_fail($sformatf("marker of ts %0d followed by another marker", marker_ts));
    foreach (expected[i]) if (expected[i].held && expected[i].ts == r.ts) optional++;
    while (expected.size() > 0 && expected[0].ts < r.ts) begin
      exp_t e = expected.pop_front();
      if (e.tap == last_admit_tap) trace_fail($sformatf("command of tap %0d refused while its partner was admitted", e.tap));
      if (e.optional) optional++;
      else certain++;
      if (first_tap < 0) first_tap = e.tap;
      if (e.tap >= fig_lo && e.tap < fig_hi)
        trace_fail($sformatf("command of tap %0d refused in the steady window of the workload", e.tap));
    end
    if (r.count < (certain > 65535 ? 65535 : certain) || r.count > certain + optional + ambiguous)
      trace_fail($sformatf("%s counts %0d refused, expected %0d to %0d", r.show(), r.count, certain,
                           certain + optional + ambiguous));
    if (optional + ambiguous > 0) count_exact = 0;
    refused_count += r.count;
    ambiguous = 0;
    marker_open = 1;
    marker_ts = r.ts;
    marker_needs_record = at_marker == CAP_ON;
    // Commands of a start that waits behind the marker are never traced, so the marker counts
    // commands from before the stop and may skip some from after it.
    marker_lone = at_marker == CAP_OFF || (last_stop_tap >= 0 && first_tap >= 0 && first_tap < last_stop_tap
                                           && tap_at_ts.exists(r.ts) && tap_at_ts[r.ts] >= last_stop_tap);
    if (marker_lone) begin
      marker_needs_record = 0;
      lone_markers++;
      lone_seen = 1;
      last_lone_ts = r.ts;
    end
  endfunction

  function automatic void take_records();
    while (decoder.out.size() > 0) begin
      trace_rec r = decoder.out.pop_front();
      if (r.kind == REC_MARKER) match_marker(r);
      else match_command(r);
    end
  endfunction

  // traced commands still to come out, counting only those of tap cycles at least age cycles back;
  // once a record of a start group has come out, the rest of that group is certain
  function automatic int certain_pending(longint age = 0);
    int n = 0;
    foreach (expected[i]) begin
      exp_t e = expected[i];
      bit started = e.group != 0 && group_kind[e.group] == GRP_START && group_locked[e.group];
      if ((!e.optional || started) && cyc - e.tap >= age) n++;
    end
    return n;
  endfunction

  // new stream after a reset of either side
  function automatic void restart_stream();
    decoder.restart();
    expected.delete();
    marker_open = 0;
    marker_needs_record = 0;
    marker_lone = 0;
    mono_valid = 0;
    cap_epoch++;
  endfunction

  // ------------------------------------------------------------------
  // Per-cycle step: sample after edge cyc, model tap cycle cyc, drive cycle cyc + 1

  always @(negedge ch_clk) begin
    cyc++;
    rst_hist = {rst_hist[6:0], ch_rst_n === 1'b1};
    model_tap();
    // a jump in ts reaches the bound only after the pipeline, so compare with the ts of 40 cycles back
    ts_history.push_back(ts);
    if (ts_history.size() > 41) void'(ts_history.pop_front());
    if (show_ports)
      $display("%0d: online %b ready %b credit %b valid %b ts %0d lnk_ts %0d idle %b word %h xtrig %b up %b", cyc,
               lnk_online, lnk_ready, lnk_credit, lnk_valid, ts, lnk_ts, lnk_idle, lnk_word, xtrig_out, trig_up);
    if (cap != cap_before) begin
      last_cap_change = cyc;
      cap_before = cap;
    end
    if (checks_on) check_outputs();
    top_side();
    drive_taps();
  end

  function automatic void check_outputs();
    bit online_due = rst_hist[0] && rst_hist[1] && rst_hist[2] && rst_hist[3];
    bit offline_due = !rst_hist[1] && !rst_hist[2] && !rst_hist[3];
    if (online_due && lnk_online !== 1'b1) trace_fail($sformatf("lnk_online low out of reset at cycle %0d", cyc));
    if (offline_due && lnk_online !== 1'b0) trace_fail($sformatf("lnk_online high in reset at cycle %0d", cyc));
    if (last_online && lnk_online !== 1'b1) begin
      restart_stream();
      admitted_count = 0;
      refused_count = 0;
      count_exact = 1;
    end

    // sequencer outputs
    if (seq_check && active_at(0) && active_at(4)) begin
      bit pulse = pulse_due.exists(cyc) ? pulse_due[cyc] : 1'b0;
      bit [3:0] up = up_due.exists(cyc) ? up_due[cyc] : 4'b0;
      if (xtrig_out !== pulse) trace_fail($sformatf("xtrig_out %b at cycle %0d, expected %b", xtrig_out, cyc, pulse));
      if (trig_up !== up) trace_fail($sformatf("trig_up %b at cycle %0d, expected %b", trig_up, cyc, up));
    end
    pulse_due.delete(cyc);
    up_due.delete(cyc);

    // an idle partition's bound is the tap cycle entering the compressor, also in a top reset
    if (lnk_online === 1'b1 && lnk_idle === 1'b1 && lnk_valid === 1'b0 && ts_history.size() > 4
        && lnk_ts !== ts_history[$ - 4])
      trace_fail($sformatf("idle bound %0d at cycle %0d, the tap had %0d four cycles back", lnk_ts, cyc, ts_history[$ - 4]));

    // No credit is held in reset or while lnk_ready is seen low. The partition registers lnk_ready and
    // lnk_valid, so a word may still leave in the two cycles after lnk_ready falls.
    ready_low = lnk_ready === 1'b1 ? 0 : ready_low + 1;
    if (lnk_valid === 1'b1 && ready_low > 2)
      trace_fail($sformatf("word sent %0d cycles after lnk_ready fell", ready_low));
    if (lnk_valid === 1'b1 && offline_due) trace_fail($sformatf("word sent in reset at cycle %0d", cyc));

    if (lnk_online !== 1'b1 || top_in_reset || !lnk_ready) return;

    // words and idle markers
    if (lnk_valid === 1'b1) begin
      words_sent++;
      if (outstanding <= 0) trace_fail($sformatf("word sent with no credit at cycle %0d", cyc));
      outstanding--;
      queue_words++;
      if (queue_words > 8) trace_fail("top queue overrun");
      if (mono_valid && lnk_ts < mono_ts) trace_fail($sformatf("word timestamp %0d after bound or word %0d", lnk_ts, mono_ts));
      mono_valid = 1;
      mono_ts = lnk_ts;
      decoder.put_word(lnk_word, lnk_ts);
      take_records();
      quiet_cycles = 0;
    end else if (lnk_valid === 1'b0) begin
      if (mono_valid && lnk_ts < mono_ts) trace_fail($sformatf("idle bound %0d after bound or word %0d", lnk_ts, mono_ts));
      if (lnk_ts > ts) trace_fail($sformatf("idle bound %0d ahead of the tap timestamp %0d", lnk_ts, ts));
      if (!drops_allowed && expected.size() > 0 && !expected[0].optional && expected[0].ts < lnk_ts)
        trace_fail($sformatf("idle bound %0d passes traced command of ts %0d still to come", lnk_ts, expected[0].ts));
      if (bound_quiet > 40 && lnk_ts < ts_history[0])
        trace_fail($sformatf("idle bound %0d lags the tap at %0d, 40 cycles back", lnk_ts, ts_history[0]));
      mono_valid = 1;
      mono_ts = lnk_ts;
    end else trace_fail("lnk_valid unknown");

    // lnk_idle
    if (expected.size() > 0 || decoder.pending_bits() > 0 || cyc - last_trace_tap < 4 || lnk_valid === 1'b1)
      bound_quiet = 0;
    else bound_quiet++;
    if (cap != CAP_OFF || expected.size() > 0 || decoder.pending_bits() > 0 || cyc - last_trace_tap < 4
        || commit_window)
      quiet_cycles = 0;
    else quiet_cycles++;
    if (lnk_idle === 1'b1 && !commit_window) begin
      if (certain_pending(4) > 0) trace_fail($sformatf("lnk_idle with %0d traced commands still inside", certain_pending(4)));
      if (decoder.pending_bits() > 0) trace_fail("lnk_idle inside a record");
      if (cap == CAP_ON && cyc - last_cap_change > 4) trace_fail("lnk_idle while capture is on");
    end
    if (lnk_idle !== 1'b1 && quiet_cycles > 40) trace_fail($sformatf("lnk_idle low with nothing to do at cycle %0d", cyc));
  endfunction


  // the top: queue, credits and reset
  function automatic void top_side();
    int pop_draw;
    if (last_online && lnk_online !== 1'b1) outstanding = 0;
    last_online = lnk_online === 1'b1;
    if (top_in_reset) begin
      lnk_credit <= 0;
      outstanding = 0;
      queue_words = 0;
      return;
    end
    pop_draw = $urandom_range(1, 100);
    if (queue_words > 0 && pop_draw <= pop_percent) queue_words--;
    if (credit_wait > 0) credit_wait--;
    if (credits_on && credit_wait == 0 && lnk_online === 1'b1 && outstanding + queue_words < 8) begin
      lnk_credit <= 1;
      outstanding++;
      credit_wait = credit_gap;
    end else lnk_credit <= 0;
  endfunction

  // ------------------------------------------------------------------
  // Stimulus

  function automatic bit [63:0] random_cmd();
    bit [63:0] c;
    c[31:0] = $urandom;
    c[63:32] = $urandom;
    return c;
  endfunction

  function automatic bit [63:0] pool_cmd(bit sc);
    bit [63:0] c = random_cmd();
    if (pool_addr.size() > 0) c[58:24] = pool_addr[$urandom_range(0, pool_addr.size() - 1)][34:0];
    if (pool_tag.size() > 0) c[23:8] = pool_tag[$urandom_range(0, pool_tag.size() - 1)];
    if (pool_op.size() > 0) c[63:59] = pool_op[$urandom_range(0, pool_op.size() - 1)];
    if ($urandom_range(0, 3) != 0) c[7:0] = 0;
    return c;
  endfunction

  function automatic bit [63:0] atomic_cmd(bit from_new_addr, bit from_new_tag, bit from_new_op);
    bit [63:0] c = random_cmd();
    c[58:24] = from_new_addr ? atomic_new.addr_lo : atomic_old.addr_lo;
    c[23:8] = from_new_tag ? atomic_new.tag_lo : atomic_old.tag_lo;
    c[63:59] = from_new_op ? 5'd9 : 5'd3;
    return c;
  endfunction

  function automatic void drive_taps();
    bit v0 = 0;
    bit v1 = 0;
    bit [63:0] c0 = random_cmd();
    bit [63:0] c1 = random_cmd();
    bit xtrig_draw;
    bit [3:0] down_draw;
    int move;
    int step;
    if (top_in_reset) ts <= 0;
    else begin
      ts <= ts + 1 + ts_jump;
      ts_jump = 0;
    end
    if (!quiet) begin
      case (traffic)
        // every bank key of both subchannels, each coded against its entry of 64 cycles before
        TR_WORKLOAD: begin
          c0 = make_cmd(5'd1, 6'(cyc % 64), 18'h100 + 18'(cyc % 16), 11'(cyc), 16'h00a5, 8'h0);
          c1 = make_cmd(5'd2, 6'((cyc + 5) % 64), 18'h2000, 11'(cyc * 3), 16'h5a00, 8'h0);
          v0 = 1;
          v1 = 1;
        end
        TR_POOL: begin
          v0 = $urandom_range(1, 100) <= density;
          v1 = $urandom_range(1, 100) <= density;
          c0 = pool_cmd(0);
          c1 = pool_cmd(1);
        end
        TR_SAMEBANK: begin
          for (int s = 0; s < 2; s++) begin
            move = $urandom_range(0, 2);
            step = $urandom_range(0, 7);
            if (move != 0) step = 0;
            if (same_cmd[s][52:35] >= 18'h3ff00) walk_down[s] = 0;
            else if (same_cmd[s][52:35] >= 18'h00080 && same_cmd[s][52:35] < 18'h20000) walk_down[s] = 1;
            if (walk_down[s]) same_cmd[s][52:35] = same_cmd[s][52:35] - 18'(step);
            else same_cmd[s][52:35] = same_cmd[s][52:35] + 18'(step);
            same_cmd[s][34:24] = 11'($urandom);
          end
          v0 = 1;
          v1 = 1;
          c0 = same_cmd[0];
          c1 = same_cmd[1];
        end
        TR_ATOMIC: begin
          v0 = 1;
          v1 = 1;
          if (cyc % 2 == 0) begin
            c0 = atomic_cmd(0, 0, 0);
            c1 = atomic_cmd(1, 1, 1);
          end else begin
            int mix = $urandom_range(1, 6);
            c0 = atomic_cmd(mix[0], mix[1], mix[2]);
            mix = $urandom_range(1, 6);
            c1 = atomic_cmd(mix[0], mix[1], mix[2]);
          end
        end
        default: ;
      endcase
    end
    tap_sc0_valid <= v0;
    tap_sc1_valid <= v1;
    tap_sc0_cmd <= c0;
    tap_sc1_cmd <= c1;
    xtrig_draw = $urandom_range(1, 100) <= xtrig_percent;
    xtrig_in <= !quiet && (xtrig_level || xtrig_draw);
    for (int n = 0; n < 4; n++) begin
      down_draw[n] = $urandom_range(1, 100) <= down_percent;
      trig_down[n] <= trig_down_force[n] || !quiet && down_draw[n];
    end
  endfunction

  // ------------------------------------------------------------------
  // Test steps

  task automatic wait_ch(int n);
    repeat (n) @(negedge ch_clk);
  endtask

  task automatic wait_ring(int n);
    repeat (n) @(negedge ring_clk);
  endtask

  // write a whole filter into the shadow registers
  task automatic write_filter(int i, trace_filter_t f);
    bit [15:0] values [11];
    values = '{f.addr_lo[15:0], f.addr_lo[31:16], 16'(f.addr_lo[34:32]), f.addr_hi[15:0], f.addr_hi[31:16],
               16'(f.addr_hi[34:32]), f.tag_lo, f.tag_hi, f.opmask[15:0], f.opmask[31:16],
               16'({f.sc_enable, f.enable})};
    for (int k = 0; k < 11; k++) ring_queue(0, 0, filt_reg(i, k), values[k]);
    ring_run();
    foreach (ring_rx_header[k])
      if (!ring_rx_header[k][11]) ring_write(0, filt_reg(i, k), values[k]);
    shadow_filter[i] = f;
  endtask

  task automatic write_seq(int n, seq_cfg_t s);
    bit [15:0] values [7];
    values = '{s.mask_a[15:0], s.mask_a[31:16], s.count_a, s.mask_b[15:0], s.mask_b[31:16], s.count_b,
               16'(s.action)};
    for (int k = 0; k < 7; k++) ring_queue(0, 0, seq_reg(n, k), values[k]);
    ring_run();
    foreach (ring_rx_header[k])
      if (!ring_rx_header[k][11]) ring_write(0, seq_reg(n, k), values[k]);
    shadow_seq[n] = s;
  endtask

  task automatic write_ctrl(bit on);
    ring_write(0, REG_CTRL, 16'(on));
    shadow_ctrl = on;
  endtask

  // commit in a quiet window, so that the exact cycle it lands in changes nothing visible
  task automatic commit(bit keep_quiet = 0);
    quiet = 1;
    wait_ch(8);
    commit_window = 1;
    ring_write(0, REG_COMMIT, 16'($urandom));
    wait_ring(6);
    @(negedge ch_clk);
    apply_commit = 1;
    @(negedge ch_clk);
    wait_ch(2);
    commit_window = 0;
    quiet = keep_quiet;
  endtask

  // read back the shadow registers that the model holds, all of them or every sixth filter's
  task automatic check_shadows(bit every = 0);
    for (int i = 0; i < NUM_FILTERS; i++) begin
      trace_filter_t f = shadow_filter[i];
      ring_expect(0, filt_reg(i, 10), 16'({f.sc_enable, f.enable}));
      if (every) begin
        ring_expect(0, filt_reg(i, 1), f.addr_lo[31:16]);
        ring_expect(0, filt_reg(i, 3), f.addr_hi[15:0]);
        ring_expect(0, filt_reg(i, 5), 16'(f.addr_hi[34:32]));
        ring_expect(0, filt_reg(i, 6), f.tag_lo);
        ring_expect(0, filt_reg(i, 8), f.opmask[15:0]);
      end
      if (!every && i % 6 != 1) continue;
      ring_expect(0, filt_reg(i, 0), f.addr_lo[15:0]);
      ring_expect(0, filt_reg(i, 2), 16'(f.addr_lo[34:32]));
      ring_expect(0, filt_reg(i, 4), f.addr_hi[31:16]);
      ring_expect(0, filt_reg(i, 7), f.tag_hi);
      ring_expect(0, filt_reg(i, 9), f.opmask[31:16]);
    end
    for (int n = 0; n < 4; n++) begin
      ring_expect(0, seq_reg(n, 1), shadow_seq[n].mask_a[31:16]);
      ring_expect(0, seq_reg(n, 2), shadow_seq[n].count_a);
      ring_expect(0, seq_reg(n, 3), shadow_seq[n].mask_b[15:0]);
      ring_expect(0, seq_reg(n, 5), shadow_seq[n].count_b);
      ring_expect(0, seq_reg(n, 6), 16'(shadow_seq[n].action));
    end
    ring_expect(0, REG_CTRL, 16'(shadow_ctrl));
  endtask

  // stop the traffic and wait until every traced command has come out
  task automatic drain(int limit = 4000);
    quiet = 1;
    for (int k = 0; k < limit; k++) begin
      @(negedge ch_clk);
      // a refusal count waits for the next record or a stop, so stop capture to flush it
      if (k == 200 && certain_pending() > 0 && cap != CAP_OFF && drops_allowed) begin
        if (!live_ctrl) begin
          write_ctrl(1);
          commit(1);
        end
        write_ctrl(0);
        commit(1);
      end
      if (certain_pending() == 0 && decoder.pending_bits() == 0 && k > 40 && !marker_needs_record) begin
        foreach (expected[i]) skip_entry(expected[i], "drained");
        expected.delete();
        return;
      end
    end
    trace_fail($sformatf("drain: %0d traced commands never came out", certain_pending()));
  endtask

  // registers that must be exact once the partition is quiet
  task automatic check_quiet_registers();
    bit [15:0] low;
    bit [15:0] high;
    wait_ring(10);
    ring_expect(0, REG_STATUS, {11'b0, 1'b0, 1'b1, lnk_idle === 1'b1, cap != CAP_OFF, 1'b0});
    ring_read(0, REG_ADMITTED, low);
    ring_read(0, REG_ADMITTED + 1, high);
    if (count_exact && {high, low} != admitted_count)
      trace_fail($sformatf("ADMITTED reads %0d, %0d records came out", {high, low}, admitted_count));
    if ({high, low} < admitted_count) trace_fail($sformatf("ADMITTED reads %0d, below %0d", {high, low}, admitted_count));
    ring_read(0, REG_DROPS, low);
    ring_read(0, REG_DROPS + 1, high);
    if (count_exact && {high, low} != refused_count)
      trace_fail($sformatf("DROPS reads %0d, markers counted %0d", {high, low}, refused_count));
    for (int n = 0; n < 4; n++) ring_expect(0, seq_reg(n, 7), 16'(seq_stage[n]), 16'h0003);
  endtask

  task automatic reset_all();
    ch_rst_n <= 0;
    ring_rst_n <= 0;
    top_in_reset = 1;
    lnk_ready <= 0;
    wait_ch(RESET_CYCLES + 8);
    @(negedge ring_clk);
    ring_rst_n <= 1;
    @(negedge ch_clk);
    ch_rst_n <= 1;
    wait_ch(3);
    top_in_reset = 0;
    lnk_ready <= 1;
    wait_ring(3);
    for (int i = 0; i < NUM_FILTERS; i++) shadow_filter[i] = '0;
    for (int n = 0; n < 4; n++) shadow_seq[n] = '{default: 0};
    shadow_ctrl = 0;
    checks_on = 1;
    ring_monitor_on = 1;
  endtask

  function automatic trace_filter_t filter_all(bit [1:0] sc_enable);
    trace_filter_t f;
    f.enable = 1;
    f.sc_enable = sc_enable;
    f.opmask = '1;
    f.addr_lo = '0;
    f.addr_hi = '1;
    f.tag_lo = '0;
    f.tag_hi = '1;
    return f;
  endfunction

  function automatic trace_filter_t filter_random();
    trace_filter_t f;
    bit [34:0] a = pool_addr[$urandom_range(0, pool_addr.size() - 1)][34:0];
    bit [34:0] b = pool_addr[$urandom_range(0, pool_addr.size() - 1)][34:0];
    bit [15:0] t = pool_tag[$urandom_range(0, pool_tag.size() - 1)];
    bit [15:0] u = pool_tag[$urandom_range(0, pool_tag.size() - 1)];
    f.enable = $urandom_range(0, 5) != 0;
    f.sc_enable = 2'($urandom_range(1, 3));
    f.opmask = $urandom;
    f.opmask |= $urandom;
    if ($urandom_range(0, 2) == 0) f.opmask = '1;
    f.addr_lo = a < b ? a : b;
    f.addr_hi = a < b ? b : a;
    f.tag_lo = t < u ? t : u;
    f.tag_hi = t < u ? u : t;
    if ($urandom_range(0, 4) == 0) f.tag_hi = f.tag_lo;
    return f;
  endfunction

  // pools with values on both sides of every boundary
  task automatic make_pools(int banks);
    pool_addr.delete();
    pool_tag.delete();
    pool_op.delete();
    for (int k = 0; k < banks; k++) begin
      bit [34:0] a;
      a[34] = 1'($urandom);
      a[33:31] = 3'($urandom);
      a[30:29] = 2'($urandom);
      a[28:11] = 18'($urandom_range(100, 262000));
      a[10:0] = 11'($urandom);
      pool_addr.push_back(a);
      pool_addr.push_back(a + 1);
      pool_addr.push_back(a - 1);
      pool_addr.push_back({a[34:29], a[28:11] + 18'($urandom_range(1, 130)), a[10:0]});
    end
    pool_addr.push_back('0);
    pool_addr.push_back('1);
    for (int k = 0; k < 4; k++) begin
      bit [15:0] t = 16'($urandom);
      pool_tag.push_back(t);
      pool_tag.push_back(t + 1);
      pool_tag.push_back(t - 1);
    end
    pool_tag.push_back('0);
    pool_tag.push_back('1);
    for (int k = 0; k < 6; k++) pool_op.push_back(5'($urandom));
    pool_op.push_back(5'd0);
    pool_op.push_back(5'd31);
  endtask

  function automatic seq_cfg_t seq_random();
    seq_cfg_t s;
    bit [31:0] bits = 32'h3000_000f;
    s.mask_a = 32'($urandom) & bits;
    s.mask_b = 32'($urandom) & bits;
    s.count_a = 16'($urandom_range(0, 3));
    s.count_b = 16'($urandom_range(0, 3));
    s.action = 5'($urandom);
    return s;
  endfunction

  // ------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    // the first record of every bank is absolute, so the start may refuse
    drops_allowed = 1;
    write_filter(0, filter_all(2'b11));
    shadow_filter[0].opmask = 32'h0000_0006;
    write_filter(0, shadow_filter[0]);
    write_ctrl(1);
    commit();
    traffic = TR_WORKLOAD;
    fig_lo = cyc + 400;
    fig_hi = fig_lo + 1000;
    wait_ch(1600);
    drain();
    begin
      real figure = real'(fig_count) / real'(fig_hi - fig_lo);
      $display("FIGURE tap_commands_per_cycle %0.4f", figure);
      if (figure < 1.98) trace_fail($sformatf("%0.4f commands a cycle, below 1.98", figure));
    end
    check_quiet_registers();
    ring_expect(0, REG_ID, ID_VALUE);
  endtask

  task automatic run_filters();
    bit ack;
    bit [15:0] value;
    bit [9:0] addr [5];
    ring_expect(0, REG_ID, ID_VALUE);
    // unmapped addresses
    addr[0] = 10'h008;
    addr[1] = 10'h03f;
    addr[2] = 10'h060;
    addr[3] = filt_reg(0, 11);
    addr[4] = 10'h3ff;
    for (int k = 0; k < 5; k++) begin
      ring_access(0, 1, addr[k], 16'h1234, ack, value);
      if (ack) trace_fail($sformatf("read of unmapped address %h acknowledged", addr[k]));
      ring_access(0, 0, addr[k], 16'h1234, ack, value);
      if (ack) trace_fail($sformatf("write to unmapped address %h acknowledged", addr[k]));
    end
    // a packet for the next node passes untouched
    ring_access(1, 1, REG_ID, 16'hbeef, ack, value);
    if (ack || value != 16'hbeef) trace_fail("packet for hop 1 served by the partition");
    make_pools(3);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < NUM_FILTERS; i++) write_filter(i, filter_random());
      if (round == 0) check_shadows(1);
      write_ctrl(1);
      commit();
      quiet = 0;
      traffic = TR_POOL;
      density = 30;
      wait_ch(600);
      drain();
      check_quiet_registers();
    end

    // each filter alone with a one-opcode mask, fed that opcode and its two neighbours
    for (int i = 0; i < NUM_FILTERS; i++) write_filter(i, '0);
    for (int i = 0; i < NUM_FILTERS; i++) begin
      bit [4:0] opcode;
      trace_filter_t f;
      opcode = 5'(4 * i + 1 + i / 8);
      f = filter_all(2'b11);
      f.opmask = 32'h1 << opcode;
      write_filter(i, f);
      if (i > 0) write_filter(i - 1, '0);
      commit();
      pool_op.delete();
      pool_op.push_back(opcode - 5'd1);
      pool_op.push_back(opcode);
      pool_op.push_back(opcode + 5'd1);
      quiet = 0;
      density = 50;
      wait_ch(60);
      drain();
    end
    check_quiet_registers();
  endtask

  task automatic run_seq();
    make_pools(2);
    for (int i = 0; i < 4; i++) begin
      trace_filter_t f = filter_random();
      f.enable = 1;
      write_filter(i, f);
    end
    // filters 4 and up each match one opcode, so their events rarely coincide
    for (int i = 4; i < NUM_FILTERS; i++) begin
      trace_filter_t f;
      f = filter_all(2'b11);
      f.opmask = 32'h1 << i;
      write_filter(i, f);
    end
    pool_op.delete();
    for (int round = 0; round < 7; round++) begin
      // Rounds 1 to 3 put every filter event from 4 to 27 into each sequencer's MASK_A once, and
      // rounds 4 to 6 into its MASK_B. The other stage counts trig_down, which is held high, and
      // the up action shows every fire, so a lost event moves a trig_up pulse.
      for (int n = 0; n < 4; n++) begin
        seq_cfg_t s;
        bit [31:0] spread;
        s = seq_random();
        if (round > 0) begin
          spread = '0;
          for (int k = 0; k < 8; k++) spread[4 + ((round - 1) % 3 + 3 * k + n) % 24] = 1'b1;
          if (round < 4) begin
            s.mask_a = spread;
            s.mask_b = 32'h2000_0000;
          end else begin
            s.mask_a = 32'h2000_0000;
            s.mask_b = spread;
          end
          s.action |= 5'b11000;
        end
        write_seq(n, s);
      end
      if (round == 0) begin
        // start and stop fired for the same cycle by one sequencer
        write_seq(0, '{mask_a: 32'h1000_0000, count_a: 2, mask_b: 32'h1000_0000, count_b: 1, action: 5'b10111});
        write_seq(1, '{mask_a: 32'h2000_0000, count_a: 0, mask_b: 32'h2000_0000, count_b: 3, action: 5'b11001});
      end
      write_ctrl(round % 2);
      commit();
      quiet = 0;
      traffic = TR_POOL;
      density = 25;
      xtrig_percent = 15;
      down_percent = round > 0 ? 100 : 15;
      wait_ch(500);
      xtrig_percent = 0;
      down_percent = 0;
      drain();
      check_quiet_registers();
    end
  endtask

  task automatic run_overflow();
    drops_allowed = 1;
    write_filter(0, filter_all(2'b11));
    write_ctrl(1);
    commit();
    // Both rows swing between 0x3ff00 and 0x00080, so they cross between the top and the bottom
    // rows in both directions.
    same_cmd[0] = make_cmd(5'd4, 6'h15, 18'h00030, 0, 16'h1111, 0);
    same_cmd[1] = make_cmd(5'd5, 6'h2a, 18'h00050, 0, 16'h2222, 8'h80);
    walk_down = 2'b11;
    traffic = TR_SAMEBANK;
    for (int phase = 0; phase < 4; phase++) begin
      pop_percent = phase == 0 ? 100 : phase == 1 ? 2 : phase == 2 ? 30 : 0;
      wait_ch(phase == 3 ? 300 : 700);
      pop_percent = 100;
    end
    wait_ch(300);
    drain();
    if (markers_seen == 0) trace_fail("no refusal with the link held back");
    check_quiet_registers();
  endtask

  // fire sequencer n once from the xtrig events: MASK_A then MASK_B on xtrig_in, count 1
  task automatic xtrig_pulse(int width = 1);
    @(negedge ch_clk);
    xtrig_level = 1;
    wait_ch(width);
    xtrig_level = 0;
  endtask

  // one-cycle event on trig_down[n]
  task automatic down_pulse(int n);
    @(negedge ch_clk);
    trig_down_force[n] = 1;
    @(negedge ch_clk);
    trig_down_force[n] = 0;
  endtask

  task automatic run_stop();
    drops_allowed = 1;
    write_filter(0, filter_all(2'b11));
    // sequencer 0 stops on xtrig_in then trig_down[0], sequencer 1 starts on trig_down[1] then xtrig_in
    write_seq(0, '{mask_a: 32'h1000_0000, count_a: 1, mask_b: 32'h2000_0000, count_b: 1, action: 5'b10010});
    write_seq(1, '{mask_a: 32'h2000_0000, count_a: 1, mask_b: 32'h1000_0000, count_b: 1, action: 5'b10001});
    write_ctrl(1);
    commit();
    make_pools(8);
    traffic = TR_POOL;
    density = 100;
    start_window = 600;
    for (int round = 0; round < 2; round++) begin
      quiet = 0;
      if (round == 1) down_pulse(1);
      xtrig_pulse();
      pop_percent = 0;
      wait_ch(150);
      down_pulse(0);
      wait_ch(20);
      if (lnk_idle !== 1'b0) trace_fail("lnk_idle with the lone marker still to send");
      if (round == 0) begin
        quiet = 1;
        wait_ring(12);
        ring_expect(0, REG_STATUS, 16'h0018, 16'h001e);
        quiet = 0;
        // start requested while the marker waits
        down_pulse(1);
        xtrig_pulse();
        wait_ch(60);
      end
      pop_percent = 100;
      wait_ch(300);
      if (lone_markers == 0) trace_fail("no lone marker after a stop with refusals");
      if (round == 0) down_pulse(0);
      drain();
      wait_ch(60);
      if (lnk_idle !== 1'b1) trace_fail("lnk_idle low after the lone marker");
      check_quiet_registers();
    end
  endtask


  // lnk_idle in each cycle of the last top reset
  bit reset_idle[$];
  int lost_rounds;

  // the top in reset: lnk_ready low and the timestamp held at 0
  task automatic top_reset(int cycles);
    @(negedge ch_clk);
    top_in_reset = 1;
    lnk_ready <= 0;
    amb_until = cyc + 24;
    held_until = cyc + cycles + 4;
    ambiguous += expected.size();
    count_exact = 0;
    restart_stream();
    reset_idle.delete();
    for (int k = 0; k < cycles; k++) begin
      @(negedge ch_clk);
      reset_idle.push_back(lnk_idle === 1'b1);
    end
    top_in_reset = 0;
    lnk_ready <= 1;
  endtask

  task automatic run_topreset();
    drops_allowed = 1;
    make_pools(4);
    write_filter(0, filter_all(2'b11));
    write_ctrl(1);
    commit();
    traffic = TR_POOL;
    density = 60;
    for (int round = 0; round < 3; round++) begin
      pop_percent = round == 1 ? 5 : 100;
      wait_ch($urandom_range(150, 300));
      top_reset(RESET_CYCLES + $urandom_range(0, 20));
      wait_ch(200);
    end

    // top resets that start while a lone marker passes the compressor and packer, one offset a round
    write_seq(0, '{mask_a: 32'h2000_0000, count_a: 1, mask_b: 32'h2000_0000, count_b: 1, action: 5'b10010});
    write_seq(1, '{mask_a: 32'h2000_0000, count_a: 1, mask_b: 32'h2000_0000, count_b: 1, action: 5'b10001});
    commit();
    lost_rounds = 0;
    for (int offset = 0; offset < 10; offset++) begin
      int unsigned lone_before;
      bit lost;
      pop_percent = 100;
      quiet = 0;
      wait_ch(100);
      // commands refused in this reset leave a count that no record takes out
      fork
        top_reset(RESET_CYCLES);
        begin
          wait_ch(RESET_CYCLES - 12);
          quiet = 1;
        end
      join
      wait_ch(60);
      @(negedge ch_clk);
      trig_down_force = 4'b0001;
      wait_ch(2);
      trig_down_force = 0;
      wait_ch(offset);
      lone_before = lone_markers;
      top_reset(RESET_CYCLES);
      wait_ch(100);
      // A marker that left the compressor before the flush is lost with the pipeline, and then
      // lnk_idle must rise at the third cycle of the reset. One still counted comes out afterwards.
      lost = lone_markers == lone_before;
      lost_rounds += lost;
      for (int k = 2; k < reset_idle.size(); k++)
        if (reset_idle[k] != lost) begin
          trace_fail($sformatf("lnk_idle %b in cycle %0d of a top reset at offset %0d, marker %s", reset_idle[k], k,
                               offset, lost ? "lost" : "kept"));
          break;
        end
      @(negedge ch_clk);
      trig_down_force = 4'b0010;
      wait_ch(2);
      trig_down_force = 0;
    end
    if (lost_rounds == 0 || lost_rounds == 10) trace_fail($sformatf("lone marker lost in %0d of 10 top resets", lost_rounds));
    drain();
    check_quiet_registers();
  endtask

  // traffic with credits held back: only the credits still out may be used
  task automatic hold_credits(int cycles, string after);
    int unsigned sent = words_sent;
    int allowed = outstanding;
    credits_on = 0;
    quiet = 0;
    wait_ch(cycles);
    $display("credits held back %s: %0d words sent on %0d credits", after, words_sent - sent, allowed);
    if (words_sent - sent > allowed)
      trace_fail($sformatf("%0d words sent on %0d credits held %s", words_sent - sent, allowed, after));
    credits_on = 1;
  endtask

  // until the partition holds every credit that the top may grant
  task automatic fill_credits();
    quiet = 1;
    for (int k = 0; k < 400 && (outstanding < 8 || lnk_idle !== 1'b1); k++) @(negedge ch_clk);
    if (outstanding < 8) trace_fail($sformatf("bench: only %0d credits outstanding before a reset", outstanding));
  endtask

  // Credits at a trickle and held back with lnk_ready high, and credits granted before a reset of
  // either side that must not be used after it
  task automatic run_credits();
    drops_allowed = 1;
    make_pools(4);
    write_filter(0, filter_all(2'b11));
    write_ctrl(1);
    commit();
    traffic = TR_POOL;
    density = 60;
    quiet = 0;
    wait_ch(200);

    // one credit every sixth cycle
    credit_gap = 5;
    wait_ch(600);
    credit_gap = 0;
    wait_ch(200);
    fill_credits();
    hold_credits(300, "with lnk_ready high");
    wait_ch(300);

    // the top in reset with all credits out, and none granted for a while after it
    fill_credits();
    credits_on = 0;
    top_reset(RESET_CYCLES);
    hold_credits(200, "after a top reset");
    wait_ch(300);

    // the partition in reset with all credits out; its configuration is committed again before
    // the top grants any
    fill_credits();
    credits_on = 0;
    ch_reset(RESET_CYCLES);
    wait_ch(8);
    commit();
    hold_credits(200, "after a partition reset");
    wait_ch(300);
    drain();
    if (markers_seen == 0) trace_fail("no refusal while credits were held back");
    check_quiet_registers();
  endtask

  task automatic ch_reset(int cycles);
    @(negedge ch_clk);
    ch_rst_n <= 0;
    wait_ch(cycles);
    ch_rst_n <= 1;
  endtask

  task automatic ring_reset(int ring_cycles);
    @(negedge ring_clk);
    ring_monitor_on = 0;
    ring_rst_n <= 0;
    for (int i = 0; i < NUM_FILTERS; i++) shadow_filter[i] = '0;
    for (int n = 0; n < 4; n++) shadow_seq[n] = '{default: 0};
    shadow_ctrl = 0;
    for (int k = 0; k < ring_cycles; k++) begin
      @(negedge ring_clk);
      if (k >= 2 && ring_out_valid !== 1'b0) trace_fail("ring_out_valid in ring reset");
    end
    ring_rst_n <= 1;
  endtask

  task automatic configure_trace();
    write_filter(0, filter_all(2'b11));
    write_filter(1, filter_random());
    write_seq(2, '{mask_a: 32'h1000_0000, count_a: 3, mask_b: 32'h1000_0000, count_b: 2, action: 5'b11100});
    write_ctrl(1);
    commit();
  endtask

  task automatic run_resets();
    bit ack;
    bit [15:0] value;
    make_pools(3);
    drops_allowed = 1;
    configure_trace();
    traffic = TR_POOL;
    density = 30;
    xtrig_percent = 20;
    wait_ch(300);

    // ring reset alone: tracing goes on, the shadows clear, a packet launched at the second edge after it is taken
    ring_reset(4);
    @(negedge ring_clk);
    ring_access(0, 1, REG_ID, 16'h0, ack, value);
    if (!ack || value != ID_VALUE) trace_fail("first packet after the ring reset not served");
    ring_monitor_on = 1;
    wait_ch(300);
    check_shadows();

    // a packet whose flits both come before that edge is ignored
    ring_reset(4);
    ring_in_valid <= 1;
    ring_in_data <= ring_header(0, 1, REG_ID);
    @(negedge ring_clk);
    ring_in_valid <= 0;
    repeat (4) begin
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b0) trace_fail("flit taken before the ring left reset");
    end
    ring_monitor_on = 1;

    // fast reset alone, mid-traffic
    configure_trace();
    quiet = 0;
    wait_ch(200);
    fork
      ch_reset(RESET_CYCLES);
      begin
        wait_ring(3);
        ring_access(0, 1, REG_ID, 16'h0, ack, value);
        if (ack) trace_fail("ring read served while the fast domain is in reset");
      end
    join
    wait_ring(6);
    ring_expect(0, REG_ID, ID_VALUE);
    wait_ch(100);
    check_quiet_registers();
    commit();
    quiet = 0;
    wait_ch(300);

    // both resets at the minimum length
    fork
      ch_reset(RESET_CYCLES);
      ring_reset(4);
    join
    wait_ring(6);
    ring_monitor_on = 1;
    check_shadows();
    configure_trace();
    quiet = 0;
    wait_ch(300);

    // resets at each offset of a commit transfer; the commit may land or not, but only once
    for (int offset = 0; offset < 8; offset++) begin
      drain();
      write_filter(3, filter_random());
      commit_window = 1;
      ring_lossy = 1;
      ring_monitor_on = 0;
      fork
        ring_write(0, REG_COMMIT, 16'h0);
        begin
          wait_ch(offset * 6 + $urandom_range(0, 5));
          if (offset % 2 == 0) ring_reset(4);
          else ch_reset(RESET_CYCLES);
        end
      join
      wait_ring(8);
      ring_lossy = 0;
      ring_monitor_on = 1;
      ring_expect(0, REG_STATUS, 16'h0000, 16'h0001);
      configure_trace();
      quiet = 0;
      wait_ch(60);
    end
    drain();
    check_quiet_registers();
  endtask

  // ------------------------------------------------------------------
  // Status reads right after a reset

  localparam int STATUS_SEQ = 1;

  // reads sent back to back after each reset
  bit [9:0] status_addrs [6];

  // limits of a served read: each counter from its floor up to what can have been added since, and
  // STATUS under its mask
  bit [31:0] admitted_floor;
  bit [31:0] drops_floor;
  longint floor_cyc;
  bit floor_exact;
  bit [15:0] status_expected;
  bit [15:0] status_mask;
  int unsigned status_refused;
  int unsigned status_served;

  // a counter read high, low, high, repeated while the high half changes
  task automatic read_count(bit [9:0] addr, output bit [31:0] value);
    bit [15:0] high;
    bit [15:0] low;
    bit [15:0] again;
    value = '0;
    for (int tries = 0; tries < 4; tries++) begin
      ring_read(0, 10'(addr + 1), high);
      ring_read(0, addr, low);
      ring_read(0, 10'(addr + 1), again);
      value = {high, low};
      if (again == high) return;
    end
    trace_fail($sformatf("register %h: high half changed on every read", addr));
  endtask

  // Both subchannels can add one count a cycle, and the value read before the reset can be a
  // copy eight ring cycles old, so the span runs from that copy to the read.
  function automatic int unsigned count_span();
    if (floor_exact) return 0;
    return 2 * int'(cyc - floor_cyc) + 2 * int'(8.0 * ring_period / ch_period + 1.0);
  endfunction

  function automatic void judge_count(string name, bit [9:0] addr, bit [15:0] value, bit [31:0] floor, string where);
    int unsigned span = count_span();
    bit [31:0] ceiling = floor + span;
    if (addr[0] && (value < floor[31:16] || value > ceiling[31:16]))
      trace_fail($sformatf("%s bits 31:16 (%h) read %0d %s, expected %0d to %0d", name, addr, value, where,
                           floor[31:16], ceiling[31:16]));
    if (!addr[0] && 32'(16'(value - floor[15:0])) > span)
      trace_fail($sformatf("%s bits 15:0 (%h) read %0d %s, expected %0d to %0d", name, addr, value, where,
                           floor[15:0], ceiling[15:0]));
  endfunction

  function automatic void judge_status_read(bit [9:0] addr, bit [15:0] value, string where);
    if (addr == REG_STATUS) begin
      if ((value & status_mask) != (status_expected & status_mask))
        trace_fail($sformatf("STATUS (%h) reads %h %s, expected %h (mask %h)", addr, value, where, status_expected,
                             status_mask));
    end else if (addr == REG_ADMITTED || addr == REG_ADMITTED + 10'd1)
      judge_count("ADMITTED", addr, value, admitted_floor, where);
    else if (addr == REG_DROPS || addr == REG_DROPS + 10'd1)
      judge_count("DROPS", addr, value, drops_floor, where);
    else if (value[1:0] != seq_stage[STATUS_SEQ])
      trace_fail($sformatf("sequencer %0d state (%h) reads %h %s, the sequencer is in stage %0d", STATUS_SEQ, addr,
                           value, where, seq_stage[STATUS_SEQ]));
  endfunction

  // ring edges from the rise of a reset pin to the one at which the next flit enters
  task automatic entry_edge(output int edges);
    edges = 0;
    do begin
      @(posedge ring_clk);
      edges++;
    end while (ring_in_valid !== 1'b1 && edges < 16);
  endtask

  // The reads go out back to back. A refused read is repeated alone until it is served, and a
  // served read must carry a value taken after the reset.
  task automatic status_reads(string where);
    bit ack;
    bit [15:0] value;
    bit served [6];
    foreach (status_addrs[k]) ring_queue(0, 1, status_addrs[k], 16'($urandom));
    ring_run();
    if (ring_rx_header.size() != 6 || ring_rx_data.size() != 6) begin
      trace_fail($sformatf("status reads %s: %0d of 6 came back", where, ring_rx_header.size()));
      return;
    end
    foreach (status_addrs[k]) begin
      served[k] = ring_rx_header[k][11];
      if (!served[k]) status_refused++;
      else begin
        status_served++;
        judge_status_read(status_addrs[k], ring_rx_data[k], where);
      end
    end
    foreach (status_addrs[k]) begin
      for (int tries = 0; tries < 8 && !served[k]; tries++) begin
        ring_access(0, 1, status_addrs[k], 16'($urandom), ack, value);
        served[k] = ack;
        if (!ack) status_refused++;
        else begin
          status_served++;
          judge_status_read(status_addrs[k], value, where);
        end
      end
      if (!served[k]) trace_fail($sformatf("read of %h %s never acknowledged", status_addrs[k], where));
    end
  endtask

  task automatic configure_status();
    write_filter(0, filter_all(2'b11));
    // sequencer 1 counts filter 0 into stage B and then to done, where its state stays at 2
    write_seq(STATUS_SEQ, '{mask_a: 32'h1, count_a: 2, mask_b: 32'h1, count_b: 3, action: 5'b00000});
    write_ctrl(1);
  endtask

  task automatic run_statusreset();
    bit [15:0] status_before;
    int edges;
    int unsigned ring_refused;
    int unsigned ring_served;
    status_addrs[0] = REG_ADMITTED;
    status_addrs[1] = REG_STATUS;
    status_addrs[2] = REG_DROPS;
    status_addrs[3] = REG_ADMITTED + 10'd1;
    status_addrs[4] = REG_DROPS + 10'd1;
    status_addrs[5] = seq_reg(STATUS_SEQ, 7);
    status_refused = 0;
    status_served = 0;
    drops_allowed = 1;
    make_pools(4);
    configure_status();
    commit();
    traffic = TR_POOL;
    density = $urandom_range(10, 25);
    quiet = 0;

    // the link held back for a while, so that DROPS is not 0
    pop_percent = 0;
    wait_ch(200);
    pop_percent = 100;
    wait_ch(2000);

    // ring resets alone, with the counters and capture going on
    for (int round = 0; round < 3; round++) begin
      string where = $sformatf("after ring reset %0d", round);
      wait_ch($urandom_range(0, 40));
      floor_cyc = cyc;
      floor_exact = 0;
      read_count(REG_ADMITTED, admitted_floor);
      read_count(REG_DROPS, drops_floor);
      ring_read(0, REG_STATUS, status_before);
      $display("before ring reset %0d: STATUS %h, ADMITTED %0d, DROPS %0d, sequencer %0d in stage %0d", round,
               status_before, admitted_floor, drops_floor, STATUS_SEQ, seq_stage[STATUS_SEQ]);
      if (admitted_floor < 100)
        trace_fail($sformatf("bench: ADMITTED only %0d before ring reset %0d", admitted_floor, round));
      if (drops_floor == 0) trace_fail($sformatf("bench: DROPS 0 before ring reset %0d", round));
      if (seq_stage[STATUS_SEQ] != 2)
        trace_fail($sformatf("bench: sequencer %0d not done before ring reset %0d", STATUS_SEQ, round));
      if ((status_before & 16'h000b) != 16'h000a)
        trace_fail($sformatf("STATUS reads %h before ring reset %0d, capture on and lnk_ready seen expected",
                             status_before, round));
      // bit 0 is the ring side's own commit flag, which the ring reset clears
      status_expected = 16'h000a;
      status_mask = 16'h000b;
      ring_reset($urandom_range(4, 5));
      fork
        entry_edge(edges);
        begin
          @(negedge ring_clk);
          status_reads(where);
        end
      join
      if (edges != 3) trace_fail($sformatf("bench: first read %s entered at ring edge %0d", where, edges));
      ring_monitor_on = 1;
      wait_ch($urandom_range(200, 300));
    end
    ring_refused = status_refused;
    ring_served = status_served;

    // The ring resets cleared the shadows, which each commit after a partition reset applies.
    configure_status();

    // Partition resets with the top out of reset. Capture stays off until the commit after the
    // reads, so a current copy shows STATUS 0x000c (lnk_idle, lnk_ready seen), the counters at what
    // the bench has decoded since the reset, which is nothing, and sequencers in stage A. Only the
    // snapshot of the partition's first cycle, before it registers lnk_ready, looks like the cleared
    // copy. It cannot reach the ring side before the batch's STATUS read, and repeats come later.
    for (int round = 0; round < 3; round++) begin
      string where = $sformatf("after partition reset %0d", round);
      wait_ch($urandom_range(0, 40));
      ch_reset(RESET_CYCLES);
      floor_cyc = cyc;
      floor_exact = 1;
      admitted_floor = admitted_count;
      drops_floor = refused_count;
      status_expected = {11'b0, 1'b0, !top_in_reset, 1'b1, cap != CAP_OFF, 1'b0};
      status_mask = 16'h001f;
      fork
        entry_edge(edges);
        begin
          @(posedge ring_clk);
          @(posedge ring_clk);
          status_reads(where);
        end
      join
      if (edges != 3) trace_fail($sformatf("bench: first read %s entered at ring edge %0d", where, edges));
      commit();
      wait_ch($urandom_range(300, 400));
    end

    $display("FIGURE status_reads_refused_after_ring_reset %0d", ring_refused);
    $display("FIGURE status_reads_served_after_ring_reset %0d", ring_served);
    $display("FIGURE status_reads_refused_after_partition_reset %0d", status_refused - ring_refused);
    $display("FIGURE status_reads_served_after_partition_reset %0d", status_served - ring_served);
    drain();
    check_quiet_registers();
  endtask

  // single-shot pulse after each commit: no lost, repeated or invented commit
  longint pulses[$];
  always @(negedge ch_clk) if (checks_on && xtrig_out === 1'b1) pulses.push_back(cyc);

  task automatic run_commit();
    bit ack;
    bit [15:0] value;
    longint lo;
    // writes during a commit in flight come back without ack
    write_filter(0, filter_all(2'b11));
    write_ctrl(1);
    commit_window = 1;
    ring_queue(0, 0, REG_COMMIT, 16'h0);
    ring_queue(0, 0, filt_reg(0, 7), 16'h1234);
    ring_queue(0, 1, REG_ID, 16'h0);
    ring_run();
    if (!ring_rx_header[0][11]) trace_fail("COMMIT not acknowledged");
    if (ring_rx_header[1][11]) trace_fail("write during a commit in flight acknowledged");
    if (!ring_rx_header[2][11] || ring_rx_data[2] != ID_VALUE) trace_fail("read during a commit in flight refused");
    wait_ring(6);
    ring_expect(0, filt_reg(0, 7), 16'hffff);
    apply_commit = 1;
    wait_ch(4);
    commit_window = 0;

    // a multi-register filter change applies at one cycle
    atomic_old = filter_all(2'b01);
    atomic_old.addr_lo = 35'h1_0000_0100;
    atomic_old.addr_hi = 35'h1_0000_0100;
    atomic_old.tag_lo = 16'h0040;
    atomic_old.tag_hi = 16'h0040;
    atomic_old.opmask = 32'h0000_0008;
    atomic_new = atomic_old;
    atomic_new.sc_enable = 2'b10;
    atomic_new.addr_lo = 35'h2_0000_0200;
    atomic_new.addr_hi = 35'h2_0000_0200;
    atomic_new.tag_lo = 16'h0400;
    atomic_new.tag_hi = 16'h0400;
    atomic_new.opmask = 32'h0000_0200;
    write_filter(0, atomic_old);
    commit();
    traffic = TR_ATOMIC;
    wait_ch(100);
    write_filter(0, atomic_new);
    atomic_old_group = new_group(GRP_STOP);
    atomic_new_group = new_group(GRP_START);
    atomic_on = 1;
    ring_write(0, REG_COMMIT, 16'h0);
    wait_ring(6);
    apply_commit = 1;
    // the model applies the commit at the next negedge, so keep both groups open past it
    wait_ch(2);
    atomic_on = 0;
    wait_ch(100);
    drain();
    if (group_first[atomic_new_group] < 0) trace_fail("new filter never applied");
    else if (group_last[atomic_old_group] >= 0 && group_first[atomic_new_group] - group_last[atomic_old_group] != 2)
      trace_fail($sformatf("filter change not atomic: old config last traced at tap %0d, new first at %0d",
                           group_last[atomic_old_group], group_first[atomic_new_group]));

    // commits at drifting ring phases
    seq_check = 0;
    write_filter(0, '0);
    write_ctrl(0);
    commit();
    xtrig_level = 1;
    quiet = 0;
    traffic = TR_NONE;
    for (int round = 0; round < 24; round++) begin
      int count = round % 4 + 1;
      longint first;
      write_seq(0, '{mask_a: 32'h1000_0000, count_a: 16'(count), mask_b: 32'h1000_0000, count_b: 1, action: 5'b00100});
      wait_ring($urandom_range(0, 3));
      pulses.delete();
      @(negedge ring_clk);
      lo = cyc;
      ring_write(0, REG_COMMIT, 16'h0);
      wait_ring(12);
      if (pulses.size() != 1) trace_fail($sformatf("commit %0d gave %0d pulses", round, pulses.size()));
      else begin
        first = pulses[0] - count - 3;
        if (first < lo || first > lo + 2 * 15 + 8)
          trace_fail($sformatf("commit %0d restarted the sequencers at cycle %0d, written at %0d", round, first, lo));
      end
      ring_expect(0, seq_reg(0, 7), 16'd2, 16'h0003);
    end
    xtrig_level = 0;
    wait_ch(20);
    shadow_seq[0] = '{default: 0};
    write_seq(0, shadow_seq[0]);
    commit();
    seq_check = 1;
    wait_ch(20);
  endtask

  task automatic run_preset();
    write_filter(0, filter_all(2'b11));
    write_seq(0, '{mask_a: 32'h1000_0000, count_a: 1, mask_b: 32'h1000_0000, count_b: 1, action: 5'b10001});
    write_seq(1, '{mask_a: 32'h2000_0000, count_a: 1, mask_b: 32'h2000_0000, count_b: 1, action: 5'b10010});
    write_ctrl(0);
    commit();
    make_pools(3);
    traffic = TR_POOL;
    density = 40;
    for (int round = 0; round < 3; round++) begin
      wait_ch(50);
      @(negedge ch_clk) ts_preset <= 1;
      if (round == 2) begin
        quiet = 1;
        write_ctrl(1);
        commit();
        quiet = 1;
      end else begin
        xtrig_pulse();
        wait_ch(3);
        xtrig_pulse();
      end
      wait_ch(40);
      if (cap != CAP_OFF) trace_fail("model started during a preset");
      if (round == 1) ts_jump = 100000;
      @(negedge ch_clk) ts_preset <= 0;
      quiet = 0;
      wait_ch(200);
      if (round < 2) begin
        @(negedge ch_clk) trig_down_force = 4'b0010;
        @(negedge ch_clk) trig_down_force = 0;
        @(negedge ch_clk) trig_down_force = 4'b0010;
        @(negedge ch_clk) trig_down_force = 0;
      end
      wait_ch(50);
    end
    drain();
    check_quiet_registers();
  endtask

  task automatic run_random();
    drops_allowed = 1;
    make_pools(4);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < NUM_FILTERS; i++) write_filter(i, filter_random());
      for (int n = 0; n < 4; n++) write_seq(n, seq_random());
      write_ctrl($urandom_range(0, 1));
      commit();
      quiet = 0;
      traffic = TR_POOL;
      density = $urandom_range(10, 90);
      pop_percent = $urandom_range(20, 100);
      xtrig_percent = $urandom_range(0, 10);
      down_percent = $urandom_range(0, 10);
      wait_ch(700);
      xtrig_percent = 0;
      down_percent = 0;
      pop_percent = 100;
      drain();
      check_quiet_registers();
    end
  endtask

  initial begin
    #0.01;
    reset_all();
    case (test)
      "workload": run_workload();
      "filters": run_filters();
      "seq": run_seq();
      "overflow": run_overflow();
      "stop": run_stop();
      "topreset": run_topreset();
      "resets": begin
        run_resets();
        run_statusreset();
      end
      "statusreset": run_statusreset();
      "commit": run_commit();
      "preset": run_preset();
      "random": run_random();
      "credits": run_credits();
      default: trace_fail($sformatf("unknown test %s", test));
    endcase
    drain();
    if (certain_pending() > 0) trace_fail("traced commands left over");
    $display("decoded %0d records, %0d refused, %0d markers (%0d lone), %0d cycles", admitted_count,
             refused_count, markers_seen, lone_markers, cyc);
    if (trace_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", trace_errors);
    $finish;
  end

endmodule
