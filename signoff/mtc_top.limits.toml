# Top level (mtc_top): merge, ring of 16 SRAMs, readout, and four mtc_channel partitions.
kind = "block"
kit = "asap7"

# Planned size is 25,000 instances of the top's own; the ceiling allows for synthesis settings.
cells = 50000

[limits]
# The 3% static drop budget per rail is shared: 2% here, 1% inside each partition.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0

# Functional mode: cap_clk and ch_clk0-3 at 1.4 GHz, ring_clk at 100 MHz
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

# Controller taps, on ch_clk0-3
[[timing.port]]
name = "tap*"
modes = ["func"]
input_ns = [0.0, 0.320]

# Cross-trigger to and from the controller, on ch_clk0-3
[[timing.port]]
name = "xtrig*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# Readout to the debug fabric, on cap_clk
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# Debug register ring, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift: every port at the tester's 100 MHz, with the ring's 4 ns budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Tap to ring write with no contention, and the merge's sustained rate
[[goal]]
figure = "bench_tap_to_ring_cycles"
max = 16

[[goal]]
figure = "bench_merge_words_per_cycle"
min = 0.99

# Outline at RTL freeze: four partitions at 66% start utilization, three 12 um channels and
# the SRAM band, 1.6:1 (498.96 x 311.85 um, with rounding to the placement grid)
[[goal]]
figure = "die_area_um2"
max = 155700

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
