include = "signoff/mtc_top.limits.toml"
design = "designs/mtc_top.json"

# The channel clocks come from the cap_clk PLL, 0 to 150 ps behind it.
related_clocks = [["cap_clk", "ch_clk0"], ["cap_clk", "ch_clk1"], ["cap_clk", "ch_clk2"], ["cap_clk", "ch_clk3"]]

# build folder of the flow and the partition's views; others by -D build=FOLDER -D views=FOLDER
[vars]
build = "build"
views = "build/mtc_channel/views"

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

# Reset pins wired straight to the partitions, whose own checks cover their synchronizers
[[crossing]]
scheme = "other"
from = ["ch_rst_n*", "ring_rst_n"]
to = ["u_ch*.ch_rst_n", "u_ch*.ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins into the partitions' reset pins, each of which feeds only its own synchronizer, as the partition's reset entries prove"

# Shadows held while cap_clk applies them on a synchronized toggle
[[crossing]]
scheme = "qualified"
from = ["u_regs.g_shadow[*].map_word"]
to = ["u_regs.xhub_map"]
reason = "the live map loads only on a synchronized commit request, and the node refuses writes until the commit has been acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_shadow[*].preset_word"]
to = ["g_ingress[*].u_ingress.ts", "g_ingress[*].u_ingress.ts_low_wraps", "g_ingress[*].u_ingress.ts_mid_full", "u_tsgen.ts", "u_tsgen.low_wraps"]
reason = "the counters and their registered carry flags load the preset at least 16 cycles after the synchronized TS_LOAD request, and the node refuses writes until the preset has been acknowledged"

# Status held while ring_clk copies it after the synchronized acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_regs.ts_snap", "u_regs.fill_snap", "u_regs.full_snap"]
to = ["u_regs.ts_copy", "u_regs.fill_copy", "u_regs.full_copy"]
reason = "the snapshot loads with its acknowledge toggle and holds until the next request, and the ring side copies it only once that acknowledge has been synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_tsgen.refused"]
to = ["u_regs.last_done", "u_regs.last_refused"]
reason = "the preset result settles before TS_LOAD is acknowledged and holds until the next request, and the ring side takes it when the synchronized acknowledge arrives"
