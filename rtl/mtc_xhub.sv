// Cross-channel trigger hub. The trig_down registers sit with each partition's ingress.
module mtc_xhub (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0][3:0]       trig_up,
  input  logic [3:0][15:0]      map,
  output logic [3:0][3:0]       trig_down_next
);

  // trig_up[s][n] of channel s reaches trig_down[d][n] when map[n] bit 4d+s is set.
  logic [3:0][3:0] up;

  always_comb begin
    trig_down_next = '0;
    for (int d = 0; d < 4; d++) begin
      for (int n = 0; n < 4; n++) begin
        for (int s = 0; s < 4; s++) begin
          trig_down_next[d][n] = trig_down_next[d][n] | (up[s][n] & map[n][4*d+s]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      up <= '0;
    end else begin
      up <= trig_up;
    end
  end

endmodule
