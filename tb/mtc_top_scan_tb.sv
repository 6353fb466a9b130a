`timescale 1ns / 1ps

// Scan shift of the top netlist with its four partitions: a random pattern in at scan_in and out at scan_out
module mtc_top_scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int ERROR_LIMIT = 10;

  logic clk = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [3:0] xtrig_out;
  logic rd_valid;
  logic [255:0] rd_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;

  // Every clock takes the shift clock, every reset is held off and every other input but scan_en
  // is held at 0.
  mtc_top dut (
    .cap_clk       (clk),
    .cap_rst_n     (1'b1),
    .ch_clk0       (clk),
    .ch_clk1       (clk),
    .ch_clk2       (clk),
    .ch_clk3       (clk),
    .ch_rst_n0     (1'b1),
    .ch_rst_n1     (1'b1),
    .ch_rst_n2     (1'b1),
    .ch_rst_n3     (1'b1),
    .ring_clk      (clk),
    .ring_rst_n    (1'b1),
    .tap0_sc0_valid(1'b0),
    .tap0_sc0_cmd  (64'd0),
    .tap0_sc1_valid(1'b0),
    .tap0_sc1_cmd  (64'd0),
    .tap1_sc0_valid(1'b0),
    .tap1_sc0_cmd  (64'd0),
    .tap1_sc1_valid(1'b0),
    .tap1_sc1_cmd  (64'd0),
    .tap2_sc0_valid(1'b0),
    .tap2_sc0_cmd  (64'd0),
    .tap2_sc1_valid(1'b0),
    .tap2_sc1_cmd  (64'd0),
    .tap3_sc0_valid(1'b0),
    .tap3_sc0_cmd  (64'd0),
    .tap3_sc1_valid(1'b0),
    .tap3_sc1_cmd  (64'd0),
    .xtrig0_in     (1'b0),
    .xtrig0_out    (xtrig_out[0]),
    .xtrig1_in     (1'b0),
    .xtrig1_out    (xtrig_out[1]),
    .xtrig2_in     (1'b0),
    .xtrig2_out    (xtrig_out[2]),
    .xtrig3_in     (1'b0),
    .xtrig3_out    (xtrig_out[3]),
    .rd_valid      (rd_valid),
    .rd_ready      (1'b0),
    .rd_data       (rd_data),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial forever #(PERIOD / 2) clk = ~clk;

  int latency [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][$];
  int errors = 0;
  int compared = 0;
  int seed = 1;

  initial begin
    string text;
    int longest;
    int value, flip;

    $timeformat(-9, 1, " ns", 0);
    longest = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%s", c), text)
          || $sscanf(text, "%d,%d", value, flip) != 2 || value < 1) begin
        $display("SCAN FAIL mtc_top: no latency for chain %0d", c);
        $fatal(1, "missing plusarg");
      end
      latency[c] = value;
      inverted[c] = flip[0];
      if (value > longest) longest = value;
    end

    // Bit k goes in just after rising edge k and is due at scan_out just before rising edge
    // k + latency. The run loads a whole pattern and shifts all of it out.
    @(posedge clk);
    for (int cycle = 1; cycle <= 2 * longest + 16; cycle++) begin
      #0.5;
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = 1'($urandom_range(0, 1));
        sent[c].push_back(scan_in[c]);
      end
      #(PERIOD - 1.0);
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        index = cycle + 1 - latency[c];
        if (index >= 1 && index <= sent[c].size()) begin
          compared++;
          if (scan_out[c] !== (sent[c][index - 1] ^ inverted[c])) begin
            errors++;
            if (errors <= ERROR_LIMIT)
              $display("%t: chain %0d bit %0d came out as %b, sent %b", $realtime, c, index,
                       scan_out[c], sent[c][index - 1]);
          end
        end
      end
      @(posedge clk);
    end

    $display("mtc_top scan: %0d bits compared over %0d chains, longest latency %0d",
             compared, CHAINS, longest);
    if (errors == 0 && compared > 0) begin
      $display("SCAN PASS mtc_top");
    end else begin
      $display("SCAN FAIL mtc_top: %0d errors", errors);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
