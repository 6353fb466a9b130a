// Latch-based clock gate, mapped to the library ICG cell in synthesis
module mtc_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic enable_latched;

  always_latch begin
    if (!clk) enable_latched = en | test_en;
  end

  assign gclk = clk & enable_latched;

endmodule
