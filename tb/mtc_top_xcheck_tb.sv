`timescale 1ns / 1ps

// Four-state reset check of the top with its four partitions
module mtc_top_xcheck_tb;

  localparam real RESET_NS = 40.0;
  localparam int QUEUE_DEPTH = 8;
  localparam int RING_NODES = 5;
  localparam bit [2:0] TOP_HOP = 3'd2;
  localparam bit [2:0] CHANNEL_HOP [4] = '{3'd0, 3'd1, 3'd3, 3'd4};
  localparam int ERROR_LIMIT = 10;

  // clocks
  // Every channel clock runs 0 to 150 ps after cap_clk, at an offset drawn from the seed.
  real period = 0.714;
  real ring_period = 10.0;
  real ring_phase;
  real skew [4];
  logic cap_clk = 0;
  logic ring_clk = 0;
  logic [3:0] ch_clk = '0;

  // ports, idle values
  logic cap_rst_n = 0;
  logic ring_rst_n = 0;
  logic [3:0] ch_rst_n = '0;
  logic [3:0] sc0_valid = '0;
  logic [3:0] sc1_valid = '0;
  logic [63:0] sc0_cmd [4] = '{default: '0};
  logic [63:0] sc1_cmd [4] = '{default: '0};
  logic [3:0] xtrig_in = '0;
  logic [3:0] xtrig_out;
  logic rd_valid;
  logic rd_ready = 1;
  logic [255:0] rd_data;
  logic ring_in_valid = 0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  mtc_top dut (
    .cap_clk        (cap_clk),
    .cap_rst_n      (cap_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ch_clk0        (ch_clk[0]),
    .ch_rst_n0      (ch_rst_n[0]),
    .tap0_sc0_valid (sc0_valid[0]),
    .tap0_sc0_cmd   (sc0_cmd[0]),
    .tap0_sc1_valid (sc1_valid[0]),
    .tap0_sc1_cmd   (sc1_cmd[0]),
    .xtrig0_in      (xtrig_in[0]),
    .xtrig0_out     (xtrig_out[0]),
    .ch_clk1        (ch_clk[1]),
    .ch_rst_n1      (ch_rst_n[1]),
    .tap1_sc0_valid (sc0_valid[1]),
    .tap1_sc0_cmd   (sc0_cmd[1]),
    .tap1_sc1_valid (sc1_valid[1]),
    .tap1_sc1_cmd   (sc1_cmd[1]),
    .xtrig1_in      (xtrig_in[1]),
    .xtrig1_out     (xtrig_out[1]),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data),
    .ch_clk2        (ch_clk[2]),
    .ch_rst_n2      (ch_rst_n[2]),
    .tap2_sc0_valid (sc0_valid[2]),
    .tap2_sc0_cmd   (sc0_cmd[2]),
    .tap2_sc1_valid (sc1_valid[2]),
    .tap2_sc1_cmd   (sc1_cmd[2]),
    .xtrig2_in      (xtrig_in[2]),
    .xtrig2_out     (xtrig_out[2]),
    .ch_clk3        (ch_clk[3]),
    .ch_rst_n3      (ch_rst_n[3]),
    .tap3_sc0_valid (sc0_valid[3]),
    .tap3_sc0_cmd   (sc0_cmd[3]),
    .tap3_sc1_valid (sc1_valid[3]),
    .tap3_sc1_cmd   (sc1_cmd[3]),
    .xtrig3_in      (xtrig_in[3]),
    .xtrig3_out     (xtrig_out[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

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
    foreach (skew[c]) skew[c] = 0.001 * $urandom_range(0, 150);
  end

  initial forever #(period / 2) cap_clk = ~cap_clk;

  for (genvar c = 0; c < 4; c++) begin : g_clock
    initial begin
      #0;
      #(skew[c]);
      forever #(period / 2) ch_clk[c] = ~ch_clk[c];
    end
  end

  initial begin
    #(ring_phase);
    forever #(ring_period / 2) ring_clk = ~ring_clk;
  end

  // A domain's logic first acts at the third edge after its reset pin rises. From then on
  // the checks stay armed, also through later resets.
  bit cap_armed = 0;
  bit ring_armed = 0;
  bit [3:0] ch_armed = '0;
  int cap_edges = 0;
  int ring_edges = 0;

  always @(posedge cap_clk) begin
    if (!cap_rst_n) cap_edges <= 0;
    else if (cap_edges < 3) cap_edges <= cap_edges + 1;
    if (cap_rst_n && cap_edges == 2) cap_armed <= 1;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) ring_edges <= 0;
    else if (ring_edges < 3) ring_edges <= ring_edges + 1;
    if (ring_rst_n && ring_edges == 2) ring_armed <= 1;
  end

  // the channels: arming, tap traffic and checks on their own clocks
  bit traffic = 0;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    int edges = 0;

    always @(posedge ch_clk[c]) begin
      if (!ch_rst_n[c]) edges <= 0;
      else if (edges < 3) edges <= edges + 1;
      if (ch_rst_n[c] && edges == 2) ch_armed[c] <= 1;
    end

    always @(negedge ch_clk[c]) begin
      sc0_valid[c] <= traffic ? 1'($urandom_range(0, 1)) : 1'b0;
      sc1_valid[c] <= traffic ? 1'($urandom_range(0, 1)) : 1'b0;
      sc0_cmd[c] <= traffic ? {$urandom, $urandom} : '0;
      sc1_cmd[c] <= traffic ? {$urandom, $urandom} : '0;
    end

    // The partition's link and credit count are probed inside, so that a credit made up on
    // either side shows as more than the ingress queue can take.
    always @(negedge ch_clk[c]) begin
      if (ch_armed[c]) begin
        if ($isunknown(xtrig_out[c])) fail($sformatf("unknown xtrig%0d_out", c));
        if ($isunknown({dut.lnk_valid[c], dut.lnk_online[c], dut.lnk_idle[c], dut.trig_up[c]}))
          fail($sformatf("unknown link output of channel %0d", c));
        if (dut.lnk_valid[c] === 1'b1 && $isunknown({dut.lnk_ts[c], dut.lnk_word[c]}))
          fail($sformatf("unknown word of channel %0d", c));
      end
    end

    if (c == 0) begin : g_probe0
      always @(negedge ch_clk[c])
        if (ch_armed[c] && (dut.u_ch0.u_skid.credits <= QUEUE_DEPTH) !== 1'b1)
          fail($sformatf("channel 0 holds %0d credits", dut.u_ch0.u_skid.credits));
    end else if (c == 1) begin : g_probe1
      always @(negedge ch_clk[c])
        if (ch_armed[c] && (dut.u_ch1.u_skid.credits <= QUEUE_DEPTH) !== 1'b1)
          fail($sformatf("channel 1 holds %0d credits", dut.u_ch1.u_skid.credits));
    end else if (c == 2) begin : g_probe2
      always @(negedge ch_clk[c])
        if (ch_armed[c] && (dut.u_ch2.u_skid.credits <= QUEUE_DEPTH) !== 1'b1)
          fail($sformatf("channel 2 holds %0d credits", dut.u_ch2.u_skid.credits));
    end else begin : g_probe3
      always @(negedge ch_clk[c])
        if (ch_armed[c] && (dut.u_ch3.u_skid.credits <= QUEUE_DEPTH) !== 1'b1)
          fail($sformatf("channel 3 holds %0d credits", dut.u_ch3.u_skid.credits));
    end
  end

  // the top's own domains
  int beats = 0;
  int credits_given = 0;

  always @(negedge cap_clk) begin
    if (cap_armed) begin
      if ($isunknown(rd_valid)) fail("unknown rd_valid");
      if (rd_valid === 1'b1 && $isunknown(rd_data)) fail($sformatf("unknown beat %h", rd_data));
      if ($isunknown({dut.lnk_ready, dut.lnk_credit}))
        fail($sformatf("unknown lnk_ready %b or lnk_credit %b", dut.lnk_ready, dut.lnk_credit));
      if ((dut.g_ingress[0].u_ingress.reserved <= QUEUE_DEPTH) !== 1'b1
          || (dut.g_ingress[1].u_ingress.reserved <= QUEUE_DEPTH) !== 1'b1
          || (dut.g_ingress[2].u_ingress.reserved <= QUEUE_DEPTH) !== 1'b1
          || (dut.g_ingress[3].u_ingress.reserved <= QUEUE_DEPTH) !== 1'b1)
        fail("credits outstanding and queued words above the queue depth");
    end
  end

  always @(posedge cap_clk) begin
    if (rd_valid === 1'b1 && rd_ready === 1'b1) beats++;
    if (dut.lnk_credit !== 4'd0) credits_given += $countones(dut.lnk_credit);
  end

  // register ring
  int flits_sent = 0;
  int flits_back = 0;
  int acks_missing = 0;
  bit expect_header = 1;

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      if ($isunknown(ring_out_valid)) fail("unknown ring_out_valid");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail($sformatf("unknown ring flit %h", ring_out_data));
    end
    if (ring_out_valid === 1'b1) begin
      flits_back++;
      if (flits_back > flits_sent) fail("ring flit with no packet sent");
      if (expect_header && !ring_out_data[12] && !ring_out_data[11]) acks_missing++;
      expect_header = !expect_header;
    end else begin
      expect_header = 1;
    end
  end

  task automatic ring_packet(bit [2:0] hop, bit read, bit [9:0] address, bit [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = {hop, read, 1'b0, 1'b0, address};
    flits_sent++;
    @(negedge ring_clk);
    ring_in_data = data;
    flits_sent++;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = '0;
  endtask

  task automatic ring_read_id();
    ring_packet(TOP_HOP, 1, 10'h000, 16'h0000);
    repeat (RING_NODES - 1) @(negedge ring_clk);
    if (ring_out_valid !== 1'b1 || ring_out_data !== 16'h0002)
      fail($sformatf("top ID read back as %b %h", ring_out_valid, ring_out_data));
    @(negedge ring_clk);
  endtask

  // filter 0 of every partition takes every command and capture is on
  task automatic capture_on();
    foreach (CHANNEL_HOP[c]) begin
      ring_packet(CHANNEL_HOP[c], 0, 10'h103, 16'hffff);
      ring_packet(CHANNEL_HOP[c], 0, 10'h104, 16'hffff);
      ring_packet(CHANNEL_HOP[c], 0, 10'h105, 16'h0007);
      ring_packet(CHANNEL_HOP[c], 0, 10'h107, 16'hffff);
      ring_packet(CHANNEL_HOP[c], 0, 10'h108, 16'hffff);
      ring_packet(CHANNEL_HOP[c], 0, 10'h109, 16'hffff);
      ring_packet(CHANNEL_HOP[c], 0, 10'h10a, 16'h0007);
      ring_packet(CHANNEL_HOP[c], 0, 10'h001, 16'h0001);
      ring_packet(CHANNEL_HOP[c], 0, 10'h002, 16'h0000);
    end
    repeat (RING_NODES + 4) @(negedge ring_clk);
  endtask

  task automatic wait_cap(int cycles);
    repeat (cycles) @(posedge cap_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // idle values expected after the power-up reset
  bit idle_window = 0;

  always @(negedge cap_clk) begin
    if (idle_window) begin
      if (rd_valid !== 1'b0) fail("rd_valid while idle");
      if (xtrig_out !== 4'd0) fail("xtrig_out while idle");
      if (dut.lnk_valid !== 4'd0) fail("link word while idle");
    end
  end

  always @(negedge ring_clk) begin
    if (idle_window && ring_out_valid !== 1'b0) fail("ring_out_valid while idle");
  end

  task automatic reset_alone(string name);
    case (name)
      "cap": cap_rst_n = 0;
      "ring": ring_rst_n = 0;
      default: ch_rst_n[name.atoi()] = 0;
    endcase
    #(RESET_NS);
    case (name)
      "cap": cap_rst_n = 1;
      "ring": ring_rst_n = 1;
      default: ch_rst_n[name.atoi()] = 1;
    endcase
    wait_cap(window);
  endtask

  int beats_before;

  initial begin
    // power-up reset, every reset at its minimum length
    #(RESET_NS);
    if ({rd_valid, xtrig_out, ring_out_valid} !== '0)
      fail($sformatf("outputs not cleared in reset: rd_valid %b xtrig_out %b ring_out_valid %b",
                     rd_valid, xtrig_out, ring_out_valid));
    cap_rst_n = 1;
    ring_rst_n = 1;
    ch_rst_n = '1;

    // idle
    wait_cap(12);
    idle_window = 1;
    wait_cap(window);
    wait_ring(window / 10);
    idle_window = 0;
    ring_read_id();

    // capture on every channel, so the word and beat checks see data
    beats_before = beats;
    capture_on();
    traffic = 1;
    wait_cap(60);
    traffic = 0;
    wait_cap(200);
    if (beats == beats_before) fail("no beat read out after capture");

    // each reset alone, the top's while the channels still send
    traffic = 1;
    wait_cap(20);
    reset_alone("cap");
    traffic = 0;
    wait_cap(100);
    for (int c = 0; c < 4; c++) reset_alone($sformatf("%0d", c));
    reset_alone("ring");
    wait_ring(8);
    ring_read_id();

    if (flits_back != flits_sent)
      fail($sformatf("%0d ring flits sent, %0d came back", flits_sent, flits_back));
    if (acks_missing != 0) fail($sformatf("%0d ring writes not acknowledged", acks_missing));

    $display("mtc_top: %0d credits, %0d beats, %0d ring flits, seed %0d",
             credits_given, beats, flits_back, seed);
    if (errors == 0) begin
      $display("XCHECK PASS mtc_top");
    end else begin
      $display("XCHECK FAIL mtc_top: %0d errors", errors);
      $error("four-state reset check failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("XCHECK FAIL mtc_top: time-out");
    $fatal(1, "time-out");
  end

endmodule
