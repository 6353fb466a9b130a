// Two-stage trigger sequencer
//
// Stage A counts tap cycles whose events meet MASK_A, and the cycle that reaches
// max(COUNT_A, 1) moves it to stage B. Stage B counts against MASK_B and COUNT_B in the same
// way, and the cycle that reaches its count raises fire for the trigger unit to act on. The
// sequencer then goes back to stage A when the rearm bit is set, else it waits in the done
// state until the next commit.
module mtc_seq
  import mtc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        restart,
  input  seq_cfg_t    cfg,
  input  logic [31:0] events,
  output logic        fire,
  output logic [1:0]  stage
);

  localparam logic [1:0] STAGE_A = 2'd0;
  localparam logic [1:0] STAGE_B = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  // Keep the number that the next hit will have, so that the compare against COUNT needs no
  // adder in front of it. A count of 0 acts as 1.
  logic [15:0] hit_number;
  logic        hit_a, hit_b, reach_a;

  assign hit_a = stage == STAGE_A && (events & cfg.mask_a) != 32'd0;
  assign hit_b = stage == STAGE_B && (events & cfg.mask_b) != 32'd0;
  assign reach_a = hit_a && (hit_number == cfg.count_a || cfg.count_a == 16'd0);
  assign fire = hit_b && (hit_number == cfg.count_b || cfg.count_b == 16'd0);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      stage <= STAGE_A;
      hit_number <= 16'd1;
    end else if (reach_a) begin
      stage <= STAGE_B;
      hit_number <= 16'd1;
    end else if (fire) begin
      stage <= cfg.action[ACT_REARM] ? STAGE_A : DONE;
      hit_number <= 16'd1;
    end else if (hit_a || hit_b) begin
      hit_number <= hit_number + 16'd1;
    end
  end

endmodule
