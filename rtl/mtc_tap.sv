// Partition boundary registers on ch_clk
module mtc_tap (
  input  logic        clk,
  input  logic        rst,
  input  logic        sc0_valid,
  input  logic [63:0] sc0_cmd,
  input  logic        sc1_valid,
  input  logic [63:0] sc1_cmd,
  input  logic [63:0] ts,
  input  logic        ts_preset,
  input  logic [3:0]  trig_down,
  input  logic        xtrig_in,
  output logic [1:0]  tap_valid,
  output logic [63:0] tap_cmd0,
  output logic [63:0] tap_cmd1,
  output logic [63:0] tap_ts,
  output logic        tap_preset,
  output logic [3:0]  tap_down,
  output logic        tap_xtrig
);

  always_ff @(posedge clk) begin
    if (rst) tap_valid <= 2'b00;
    else tap_valid <= {sc1_valid, sc0_valid};
  end

  always_ff @(posedge clk) begin
    tap_cmd0 <= sc0_cmd;
    tap_cmd1 <= sc1_cmd;
    tap_ts <= ts;
    tap_preset <= ts_preset;
    tap_down <= trig_down;
    tap_xtrig <= xtrig_in;
  end

endmodule
