# Channel partition (mtc_channel), hardened once and placed four times at the top.
kind = "block"
kit = "asap7"

# Planned size is 70,000 instances; the ceiling allows for synthesis settings.
cells = 140000

[limits]
# The 3% static drop budget per rail is shared: 1% here, 2% at the top.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional mode: ch_clk at 1.4 GHz, ring_clk at 100 MHz
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.025]

# Scan shift: every clock pin at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Both subchannels valid every cycle, compressible commands, link always ready
[[goal]]
figure = "bench_tap_commands_per_cycle"
min = 1.98
