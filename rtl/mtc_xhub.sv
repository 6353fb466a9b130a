// Cross-channel trigger hub
module mtc_xhub (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0][3:0]       trig_up,
  input  logic [3:0][15:0]      map,
  output logic [3:0][3:0]       trig_down
);

  // trig_up[s][n] of channel s reaches trig_down[d][n] when map[n] bit 4d+s is set.
  logic [3:0][3:0] up;
  logic [3:0][3:0] down;

  always_comb begin
    down = '0;
    for (int d = 0; d < 4; d++) begin
      for (int n = 0; n < 4; n++) begin
        for (int s = 0; s < 4; s++) begin
          down[d][n] = down[d][n] | (up[s][n] & map[n][4*d+s]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      up <= '0;
      trig_down <= '0;
    end else begin
      up <= trig_up;
      trig_down <= down;
    end
  end

endmodule
