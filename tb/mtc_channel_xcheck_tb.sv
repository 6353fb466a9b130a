`timescale 1ns / 1ps

// Four-state reset check of the partition
module mtc_channel_xcheck_tb;

  localparam int NUM_FILTERS = 28;
  localparam real RESET_NS = 40.0;
  localparam int QUEUE_DEPTH = 8;
  localparam int ERROR_LIMIT = 10;

  // clocks
  real ch_period = 0.714;
  real ring_period = 10.0;
  real ring_phase;
  logic ch_clk = 0;
  logic ring_clk = 0;

  // ports, idle values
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

  int errors = 0;
  int seed = 1;
  int window = 300;

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) $display("%t: %s", $realtime, text);
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window=%d", window));
    void'($urandom(seed));
    ring_phase = 0.1 + 0.001 * $urandom_range(0, 9800);
  end

  initial forever #(ch_period / 2) ch_clk = ~ch_clk;

  initial begin
    #(ring_phase);
    forever #(ring_period / 2) ring_clk = ~ring_clk;
  end

  // the top's timestamp counter
  always @(posedge ch_clk) ts <= ts + 64'd1;

  // A domain's logic first acts at the third edge after its reset pin rises. From then on
  // the checks stay armed, also through later resets.
  int ch_edges = 0;
  int ring_edges = 0;
  bit ch_armed = 0;
  bit ring_armed = 0;

  always @(posedge ch_clk) begin
    if (!ch_rst_n) ch_edges <= 0;
    else if (ch_edges < 3) ch_edges <= ch_edges + 1;
    if (ch_rst_n && ch_edges == 2) ch_armed <= 1;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_edges <= 0;
    else if (ring_edges < 3) ring_edges <= ring_edges + 1;
    if (ring_rst_n && ring_edges == 2) ring_armed <= 1;
  end

  // four-state checks, sampled between edges
  always @(negedge ch_clk) begin
    if (ch_armed) begin
      if ($isunknown({lnk_valid, lnk_online, lnk_idle, xtrig_out, trig_up}))
        fail($sformatf("unknown control output: lnk_valid %b lnk_online %b lnk_idle %b xtrig_out %b trig_up %b",
                       lnk_valid, lnk_online, lnk_idle, xtrig_out, trig_up));
      if (lnk_valid === 1'b1 && $isunknown({lnk_ts, lnk_word}))
        fail($sformatf("unknown word with lnk_valid: ts %h word %h", lnk_ts, lnk_word));
      if (lnk_online === 1'b1 && $isunknown(lnk_ts))
        fail($sformatf("unknown bound while online: lnk_ts %h", lnk_ts));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      if ($isunknown(ring_out_valid)) fail("unknown ring_out_valid");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail($sformatf("unknown ring flit %h", ring_out_data));
    end
  end

  // the top's side of the link
  // Credits are granted one a cycle up to the queue depth, and words leave the queue at once.
  // held counts the credits given less the words seen since lnk_online last rose, an upper
  // bound of what the partition can hold.
  int outstanding = 0;
  int held = 0;
  int credits_given = 0;
  int words_seen = 0;
  bit grant;

  always @(posedge ch_clk) begin
    grant = lnk_ready && lnk_online === 1'b1 && outstanding < QUEUE_DEPTH;
    if (lnk_valid === 1'b1) begin
      words_seen++;
      if (held == 0) fail("word sent without a credit");
      else held--;
    end
    if (!lnk_ready || lnk_online !== 1'b1) begin
      outstanding = 0;
    end else begin
      outstanding = outstanding + grant - (lnk_valid === 1'b1);
    end
    if (lnk_online !== 1'b1) held = 0;
    if (grant) begin
      held++;
      credits_given++;
    end
    lnk_credit <= grant;
  end

  // register ring
  int flits_sent = 0;
  int flits_back = 0;
  int acks_missing = 0;
  bit expect_header = 1;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      flits_back++;
      if (flits_back > flits_sent) fail("ring flit with no packet sent");
      if (expect_header && !ring_out_data[12] && !ring_out_data[11]) acks_missing++;
      expect_header = !expect_header;
    end else begin
      expect_header = 1;
    end
  end

  task automatic ring_write(bit [9:0] address, bit [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {3'd0, 1'b0, 1'b0, 1'b0, address};
    flits_sent++;
    @(negedge ring_clk);
    ring_in_data = data;
    flits_sent++;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;
  endtask

  task automatic ring_read_id();
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {3'd0, 1'b1, 1'b0, 1'b0, 10'h000};
    flits_sent++;
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    flits_sent++;
    @(negedge ring_clk);
    ring_in_valid = 0;
    if (ring_out_valid !== 1'b1 || ring_out_data !== {8'(NUM_FILTERS), 8'h01})
      fail($sformatf("ID read back as %b %h", ring_out_valid, ring_out_data));
  endtask

  task automatic wait_ch(int cycles);
    repeat (cycles) @(posedge ch_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // idle values expected after the power-up reset
  bit idle_window = 0;

  always @(negedge ch_clk) begin
    if (idle_window) begin
      if (lnk_valid !== 1'b0) fail("lnk_valid while idle");
      if (lnk_online !== 1'b1) fail("lnk_online low after reset");
      if (lnk_idle !== 1'b1) fail("lnk_idle low while idle");
      if (xtrig_out !== 1'b0 || trig_up !== 4'd0) fail("trigger output while idle");
    end
  end

  always @(negedge ring_clk) begin
    if (idle_window && ring_out_valid !== 1'b0) fail("ring_out_valid while idle");
  end

  // traffic: filter 0 takes every command and capture is on
  task automatic capture_traffic(int cycles);
    ring_write(10'h103, 16'hffff);
    ring_write(10'h104, 16'hffff);
    ring_write(10'h105, 16'h0007);
    ring_write(10'h107, 16'hffff);
    ring_write(10'h108, 16'hffff);
    ring_write(10'h109, 16'hffff);
    ring_write(10'h10a, 16'h0007);
    ring_write(10'h001, 16'h0001);
    ring_write(10'h002, 16'h0000);
    wait_ring(4);
    repeat (cycles) begin
      @(negedge ch_clk);
      tap_sc0_valid = $urandom_range(0, 1);
      tap_sc1_valid = $urandom_range(0, 1);
      tap_sc0_cmd = {$urandom, $urandom};
      tap_sc1_cmd = {$urandom, $urandom};
    end
    @(negedge ch_clk);
    tap_sc0_valid = 0;
    tap_sc1_valid = 0;
    tap_sc0_cmd = '0;
    tap_sc1_cmd = '0;
  endtask

  int words_before;

  initial begin
    // power-up reset, every reset at its minimum length
    #(RESET_NS);
    if ($isunknown({lnk_valid, lnk_online, lnk_idle, xtrig_out, trig_up, ring_out_valid})
        || {lnk_valid, lnk_online, lnk_idle, xtrig_out, trig_up, ring_out_valid} !== '0)
      fail($sformatf("outputs not cleared in reset: %b",
                     {lnk_valid, lnk_online, lnk_idle, xtrig_out, trig_up, ring_out_valid}));
    ch_rst_n = 1;
    ring_rst_n = 1;
    wait_ch(2);
    lnk_ready = 1;

    // idle
    wait_ch(12);
    idle_window = 1;
    wait_ch(window);
    wait_ring(window / 10);
    idle_window = 0;
    ring_read_id();

    // capture, so the word checks see words
    words_before = words_seen;
    capture_traffic(60);
    wait_ch(100);
    if (words_seen == words_before) fail("no word sent while capturing");

    // each reset alone
    ch_rst_n = 0;
    #(RESET_NS);
    ch_rst_n = 1;
    wait_ch(window);

    capture_traffic(30);
    ring_rst_n = 0;
    #(RESET_NS);
    ring_rst_n = 1;
    wait_ch(window);
    wait_ring(8);
    ring_read_id();

    // the top in reset, seen at the link
    lnk_ready = 0;
    #(RESET_NS);
    lnk_ready = 1;
    wait_ch(window);

    if (flits_back != flits_sent)
      fail($sformatf("%0d ring flits sent, %0d came back", flits_sent, flits_back));
    if (acks_missing != 0) fail($sformatf("%0d ring writes not acknowledged", acks_missing));

    $display("mtc_channel: %0d credits, %0d words, %0d ring flits, seed %0d",
             credits_given, words_seen, flits_back, seed);
    if (errors == 0) begin
      $display("XCHECK PASS mtc_channel");
    end else begin
      $display("XCHECK FAIL mtc_channel: %0d errors", errors);
      $error("four-state reset check failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("XCHECK FAIL mtc_channel: time-out");
    $fatal(1, "time-out");
  end

endmodule
