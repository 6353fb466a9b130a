include = "signoff/mtc_top.limits.toml"
design = "designs/mtc_top.json"

# build folder of the flow and the partition's views; others by -D build=FOLDER -D views=FOLDER
[vars]
build = "build"
views = "build/mtc_channel/views"

# The channel clocks come from the cap_clk PLL, 0 to 150 ps behind it.
related_clocks = [["cap_clk", "ch_clk0"], ["cap_clk", "ch_clk1"], ["cap_clk", "ch_clk2"], ["cap_clk", "ch_clk3"]]

[files]
synth = "$build/mtc_top/synth/mtc_top.v"
def = "$build/mtc_top/final/mtc_top.def"
gds = "$build/mtc_top/final/mtc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtc_top_shift.sdc"]

[[macro]]
name = "mtc_channel"
lef = "$views/mtc_channel.lef"
gds = "$views/mtc_channel.gds"
lib = { slow = "$views/mtc_channel_ss.lib", typical = "$views/mtc_channel_tt.lib", fast = "$views/mtc_channel_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan outputs leave P3's ring_clk registers; the chains shift only in shift, so functional mode
# gives them the ring's budget.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# A lockup latch follows every change of clock along a chain and ends the top's segment.
[[allow]]
what = "latch"
names = ["lockup_top_*"]
reason = "lockup latches of the scan chains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains through the top's flops are stitched after placement, between P1's scan outputs and P2's scan inputs; P2's rewired scan inputs are macro pins, which this list cannot name"

# Register handshakes between ring_clk and cap_clk, each a toggle through mtc_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_req", "u_regs.load_req", "u_regs.snap_req", "u_regs.commit_ack", "u_regs.load_ack", "u_regs.snap_ack"]
reason = "toggle handshakes of the commit, the timestamp preset and the status copy, two flops in the far domain"

[[crossing]]
scheme = "reset"
from = ["cap_rst_n"]
to = ["u_cap_rst_sync.stage", "u_cap_rst_ring_sync.stage"]
modes = ["func"]
reason = "asynchronous reset pin, released through a synchronizer in each domain that it clears"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stage", "u_ring_rst_cap_sync.stage"]
modes = ["func"]
reason = "asynchronous reset pin, released through a synchronizer in each domain that it clears"
