// Line buffer and readout. Each column of the line buffer takes its column's read word when it
// is empty or its beat leaves in the same cycle, and a line leaves as {word 1, word 0} and then
// {word 3, word 2}. The beats pass through a two-entry output buffer at the pins (the beat
// register and a spare entry) that holds a beat the fabric refuses, so everything upstream sees
// only the registered rd_ready. A line is freed in the ring the cycle after its second beat is
// taken.
module mtc_rdout
  import mtc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]              col_coming,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]              col_valid,
  input  logic [3:0][WORD_W-1:0]  col_word,
  output logic [3:0]              col_take,
  output logic                    line_done,

  output logic                    rd_valid,
  input  logic                    rd_ready,
  output logic [2*WORD_W-1:0]     rd_data
);

  localparam int SELECT_GROUPS = 8;
  localparam int GROUP_W = 2 * WORD_W / SELECT_GROUPS;

  logic [3:0][WORD_W-1:0]   line;
  logic [3:0]               line_valid;
  logic                     half;
  logic [SELECT_GROUPS-1:0] half_copy;
  logic                     beat_ready;
  logic                     send;
  logic [3:0]               leaving;
  logic [2*WORD_W-1:0]      beat;
  logic                     spare_valid;

  // The first beat also waits until words 2 and 3 are held or arriving, so the second beat is
  // always ready in the next cycle. The column take reaches every SRAM stage of the ring in the
  // same cycle, so beat_ready is registered one cycle ahead from the next values of the line
  // buffer, the half and the ring's words in flight.
  logic [3:0] line_valid_next;
  logic       half_next;

  assign send = beat_ready & ~spare_valid;
  assign leaving = send ? (half ? 4'b1100 : 4'b0011) : 4'b0000;
  assign col_take = col_valid & (~line_valid | leaving);
  assign line_valid_next = col_take | (line_valid & ~leaving);
  assign half_next = half ^ send;

  // line buffer
  for (genvar c = 0; c < 4; c++) begin : g_col
    logic              gclk;
    logic [WORD_W-1:0] word;

    mtc_clock_gate u_gate (
      .clk    (clk),
      .en     (col_take[c]),
      .test_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= col_word[c];
    end

    assign line[c] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
      half <= 1'b0;
      half_copy <= '0;
      beat_ready <= 1'b0;
    end else begin
      line_valid <= line_valid_next;
      half <= half_next;
      half_copy <= {SELECT_GROUPS{half_next}};
      beat_ready <= half_next ? (line_valid_next[2] & line_valid_next[3]) :
                    (line_valid_next[0] & line_valid_next[1] &
                     (line_valid_next[2] | col_coming[2]) & (line_valid_next[3] | col_coming[3]));
    end
  end

  // Each group of 32 beat bits takes its select from its own copy of half, since one register
  // cannot drive all 256 selects at the band within the cycle. The copies load what half loads.
  logic [2*WORD_W-1:0] low_beat;
  logic [2*WORD_W-1:0] high_beat;

  assign low_beat = {line[1], line[0]};
  assign high_beat = {line[3], line[2]};

  for (genvar g = 0; g < SELECT_GROUPS; g++) begin : g_select
    assign beat[g*GROUP_W +: GROUP_W] = half_copy[g] ? high_beat[g*GROUP_W +: GROUP_W] :
                                        low_beat[g*GROUP_W +: GROUP_W];
  end

  // output buffer
  logic                spare_high;
  logic [2*WORD_W-1:0] spare;
  logic                spare_gclk;
  logic                out_high;
  logic                offer;
  logic [2*WORD_W-1:0] offer_data;
  logic                offer_high;
  logic [2*WORD_W-1:0] data_if_ready;
  logic [2*WORD_W-1:0] data_if_waiting;
  logic                high_if_ready;
  logic                high_if_waiting;

  // This is spare_valid | send without send, which is formed at the line buffer across the band,
  // so that the stage's selects don't wait for a trip up the channel and back.
  assign offer = spare_valid | beat_ready;
  assign offer_data = spare_valid ? spare : beat;
  assign offer_high = spare_valid ? spare_high : half;

  // The spare entry copies every beat that leaves; it only counts when the beat register is held.
  mtc_clock_gate u_spare_gate (
    .clk    (clk),
    .en     (send),
    .test_en(scan_en),
    .gclk   (spare_gclk)
  );

  always_ff @(posedge spare_gclk) begin
    spare <= beat;
    spare_high <= half;
  end

  // rd_ready comes late from the fabric, so both next values are formed from registers and
  // rd_ready picks one at the last select in front of each register. A clock gate would take
  // its enable a tree level early, so the output register keeps its own enable.
  assign data_if_ready = offer ? offer_data : rd_data;
  assign data_if_waiting = (offer & ~rd_valid) ? offer_data : rd_data;
  assign high_if_ready = offer ? offer_high : out_high;
  assign high_if_waiting = (offer & ~rd_valid) ? offer_high : out_high;

  always_ff @(posedge clk) begin
    rd_data <= rd_ready ? data_if_ready : data_if_waiting;
    out_high <= rd_ready ? high_if_ready : high_if_waiting;
  end

  // rd_ready is registered at the pin. The spare entry fills when the beat register was held
  // with a beat behind it, and a line is done when its second beat was taken.
  logic ready;
  logic spare_pending;
  logic high_offered;

  assign spare_valid = spare_pending & ~ready;
  assign line_done = high_offered & ready;

  always_ff @(posedge clk) begin
    ready <= rd_ready;
    if (rst) begin
      rd_valid <= 1'b0;
      spare_pending <= 1'b0;
      high_offered <= 1'b0;
    end else begin
      rd_valid <= rd_ready ? offer : (rd_valid | offer);
      spare_pending <= rd_valid & offer;
      high_offered <= rd_valid & out_high;
    end
  end

endmodule
