// Timestamp counter and preset. The counter runs from 0 after reset. A preset raises
// ts_preset, waits for the partitions' lnk_idle to answer, and loads the new value only when
// every online channel is idle and the queues and the merge are empty. It then keeps ts_preset
// high until the new value has reached every tap, or drops it at once when it refuses. The
// partitions' own copies count alongside from the same reset, load and preset value, so they
// hold the top's value in every cycle. The quiet test is registered a cycle before the load, so
// the load leaves a register of this block.
module mtc_tsgen
  import mtc_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            abort,

  input  logic            start,
  input  logic [TS_W-1:0] preset_value,
  output logic            finish,
  output logic            refused,

  input  logic [3:0]      channel_online,
  input  logic [3:0]      channel_idle,
  input  logic [3:0]      channel_empty,
  input  logic            merge_empty,

  output logic [TS_W-1:0] ts,
  output logic            ts_load,
  output logic            ts_preset_next
);

  // A start fired just before a partition sees ts_preset shows in its lnk_idle about six
  // cycles later, so we sample after 16 to leave margin.
  localparam int WAIT_CYCLES = 16;
  // The new value reaches the taps one cycle after the load; the rest is margin for the
  // partitions' idle-marker bounds to move to the new time base before a capture can start.
  localparam int HOLD_CYCLES = 8;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    HOLD
  } state_t;

  state_t     state;
  logic [4:0] cycles;
  logic       quiet;
  logic       passed;
  logic       wait_done;
  logic       hold_done;
  logic       load;
  logic       ts_preset;

  assign quiet = &(~channel_online | channel_idle) & (&channel_empty) & merge_empty;
  assign wait_done = (state == WAIT) & (cycles == 5'(WAIT_CYCLES));
  assign hold_done = (state == HOLD) & (cycles == 5'(HOLD_CYCLES - 1));
  assign load = wait_done & passed;

  // The status comes from all over the band, so it is sampled a cycle ahead of the decision.
  always_ff @(posedge clk) begin
    passed <= quiet;
  end

  // counter
  // The upper bits step on a registered flag that says the low 16 bits wrap in this cycle, so
  // no carry runs through all 64 bits within one cycle.
  logic low_wraps;

  assign ts_load = load;

  always_ff @(posedge clk) begin
    if (rst) begin
      ts <= '0;
      low_wraps <= 1'b0;
    end else if (load) begin
      ts <= preset_value;
      low_wraps <= &preset_value[15:0];
    end else begin
      ts[15:0] <= ts[15:0] + 1'b1;
      ts[TS_W-1:16] <= ts[TS_W-1:16] + {{(TS_W-17){1'b0}}, low_wraps};
      low_wraps <= ts[15:0] == 16'hfffe;
    end
  end

  // preset flag
  always_comb begin
    if (rst | abort) begin
      ts_preset_next = 1'b0;
    end else if ((state == IDLE) & start) begin
      ts_preset_next = 1'b1;
    end else if ((wait_done & ~passed) | hold_done) begin
      ts_preset_next = 1'b0;
    end else begin
      ts_preset_next = ts_preset;
    end
  end

  always_ff @(posedge clk) begin
    ts_preset <= ts_preset_next;
  end

  // preset sequence
  always_ff @(posedge clk) begin
    if (rst | abort) begin
      state <= IDLE;
      cycles <= '0;
      finish <= 1'b0;
    end else begin
      finish <= 1'b0;
      cycles <= cycles + 1'b1;

      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT;
            cycles <= '0;
          end
        end

        WAIT: begin
          if (cycles == 5'(WAIT_CYCLES)) begin
            if (passed) begin
              state <= HOLD;
              cycles <= '0;
            end else begin
              state <= IDLE;
              finish <= 1'b1;
            end
          end
        end

        HOLD: begin
          if (cycles == 5'(HOLD_CYCLES - 1)) begin
            state <= IDLE;
            finish <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // result, held until the next preset ends
  always_ff @(posedge clk) begin
    if (rst) begin
      refused <= 1'b0;
    end else if (wait_done) begin
      refused <= ~passed;
    end
  end

endmodule
