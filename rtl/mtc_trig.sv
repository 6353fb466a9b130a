// Sequencers, capture state and the capture gate
//
// The events of tap cycle t reach the sequencers at t+2 and their fires are registered at
// t+3. Capture starts and stops fired by those events update the capture state at t+3, so
// the beat of tap cycle t+1, registered at t+4, is the first one gated by the new state.
// A start waits while the timestamp preset is seen at the tap or the compressor blocks it,
// and a stop in the same cycle always wins.
module mtc_trig
  import mtc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      commit,
  input  logic                      capture_on,
  input  seq_cfg_t                  seq_cfg [NUM_SEQ],
  input  logic [1:0]                sel,
  input  logic [63:0]               cmd0,
  input  logic [63:0]               cmd1,
  input  logic [63:0]               ts,
  input  logic [NUM_SEQ-1:0][31:0]  events,
  input  logic                      tap_preset,
  input  logic                      cmp_start_block,
  output logic [1:0]                cmp_valid,
  output logic [63:0]               cmp_cmd0,
  output logic [63:0]               cmp_cmd1,
  output logic [63:0]               cmp_ts,
  output logic                      cmp_start,
  output logic                      cmp_capture_on,
  output logic                      xtrig_out,
  output logic [NUM_SEQ-1:0]        trig_up,
  output logic                      capture,
  output logic [NUM_SEQ-1:0][1:0]   seq_stage
);

  // sequencers
  logic [NUM_SEQ-1:0] fire;
  logic [NUM_SEQ-1:0] fire_start, fire_stop, fire_pulse, fire_up;

  for (genvar n = 0; n < NUM_SEQ; n++) begin : g_seq
    mtc_seq u_seq (
      .clk     (clk),
      .rst     (rst),
      .restart (commit),
      .cfg     (seq_cfg[n]),
      .events  (events[n]),
      .fire    (fire[n]),
      .stage   (seq_stage[n])
    );

    assign fire_start[n] = fire[n] & seq_cfg[n].action[ACT_START];
    assign fire_stop[n] = fire[n] & seq_cfg[n].action[ACT_STOP];
    assign fire_pulse[n] = fire[n] & seq_cfg[n].action[ACT_PULSE];
    assign fire_up[n] = fire[n] & seq_cfg[n].action[ACT_UP];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xtrig_out <= 1'b0;
      trig_up <= '0;
    end else begin
      xtrig_out <= |fire_pulse;
      trig_up <= fire_up;
    end
  end

  // capture state
  logic capture_on_q;
  logic preset_q;
  logic start_pending;
  logic start, stop, start_hold;

  always_ff @(posedge clk) begin
    if (rst) capture_on_q <= 1'b0;
    else capture_on_q <= capture_on;
    preset_q <= tap_preset;
  end

  // A start taken at this edge gates the beats from the tap cycle held in preset_q onwards.
  // It waits until ts_preset is low both there and in the tap register.
  assign start_hold = preset_q | tap_preset | cmp_start_block;
  assign start = (capture_on & ~capture_on_q) | (|fire_start) | start_pending;
  assign stop = (~capture_on & capture_on_q) | (|fire_stop);

  always_ff @(posedge clk) begin
    if (rst || stop) begin
      capture <= 1'b0;
      start_pending <= 1'b0;
    end else if (start && !capture && start_hold) begin
      start_pending <= 1'b1;
    end else begin
      capture <= capture | start;
      start_pending <= 1'b0;
    end
  end

  // capture gate
  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 2'b00;
      cmp_capture_on <= 1'b0;
      cmp_start <= 1'b0;
    end else begin
      cmp_valid <= sel & {2{capture}};
      cmp_capture_on <= capture;
      cmp_start <= capture & ~cmp_capture_on;
    end
    cmp_cmd0 <= cmd0;
    cmp_cmd1 <= cmd1;
    cmp_ts <= ts;
  end

endmodule
