// Filter bank with its hit and reduce stages
//
// The tap registers a command at edge t. Every filter compares both commands and the hits are
// registered at t+1. The next stage ORs them into the selected bits and the sequencers' event
// vectors, registered at t+2 together with the commands and timestamp of the same tap cycle.
module mtc_filt
  import mtc_pkg::*;
#(
  parameter int NUM_FILTERS = 24
) (
  input  logic                     clk,
  input  filter_cfg_t              filt_cfg [MAX_FILTERS],
  input  logic [1:0]               tap_valid,
  input  logic [63:0]              tap_cmd0,
  input  logic [63:0]              tap_cmd1,
  input  logic [63:0]              tap_ts,
  input  logic [3:0]               tap_down,
  input  logic                     tap_xtrig,
  output logic [1:0]               sel,
  output logic [63:0]              cmd0,
  output logic [63:0]              cmd1,
  output logic [63:0]              ts,
  output logic [NUM_SEQ-1:0][31:0] events
);

  // compare stage
  logic [NUM_FILTERS-1:0][1:0] hit;
  logic [NUM_FILTERS-1:0][1:0] hit_t1;
  logic [63:0] cmd0_t1, cmd1_t1, ts_t1;
  logic [3:0]  down_t1;
  logic        xtrig_t1;

  for (genvar i = 0; i < NUM_FILTERS; i++) begin : g_filter
    mtc_filter u_filter (
      .cfg   (filt_cfg[i]),
      .valid (tap_valid),
      .cmd0  (tap_cmd0),
      .cmd1  (tap_cmd1),
      .hit   (hit[i])
    );
  end

  always_ff @(posedge clk) begin
    hit_t1 <= hit;
    cmd0_t1 <= tap_cmd0;
    cmd1_t1 <= tap_cmd1;
    ts_t1 <= tap_ts;
    down_t1 <= tap_down;
    xtrig_t1 <= tap_xtrig;
  end

  // reduce stage
  logic [1:0]        any_hit;
  logic [EV_XTRIG:0] base_event;
  logic [EV_XTRIG:0] base_t2;
  logic [3:0]        down_t2;

  always_comb begin
    any_hit = '0;
    base_event = '0;
    for (int i = 0; i < NUM_FILTERS; i++) begin
      any_hit |= hit_t1[i];
      base_event[i] = |hit_t1[i];
    end
    base_event[EV_XTRIG] = xtrig_t1;
  end

  always_ff @(posedge clk) begin
    sel <= any_hit;
    cmd0 <= cmd0_t1;
    cmd1 <= cmd1_t1;
    ts <= ts_t1;
    base_t2 <= base_event;
    down_t2 <= down_t1;
  end

  for (genvar n = 0; n < NUM_SEQ; n++) begin : g_events
    assign events[n] = {2'b00, down_t2[n], base_t2};
  end

endmodule
