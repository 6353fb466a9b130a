include = "signoff/mtc_channel.limits.toml"
design = "designs/mtc_channel.json"

# build folder of the flow; another one by -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/mtc_channel/synth/mtc_channel.v"
def = "$build/mtc_channel/final/mtc_channel.def"
gds = "$build/mtc_channel/views/mtc_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtc_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtc_channel_shift.sdc"]

# Port budgets in func, derived from the top's in doc/plan.rst
[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = ["xtrig_in"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["xtrig_out"]
modes = ["func"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["lnk_valid", "lnk_word*", "lnk_ts*", "lnk_online", "lnk_idle"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["trig_up*"]
modes = ["func"]
output_ns = [0.0, 0.30]

# Launched by the top's copies at the north edge on cap_clk, up to 150 ps before ch_clk reaches
# the partition. The scan inputs are held in func and timed in shift only.
[[timing.port]]
name = ["ts*", "lnk_ready", "lnk_credit", "trig_down*"]
modes = ["func"]
input_ns = [-0.12, 0.15]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# The tester's budget in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Each chain ends in a lockup latch on the launching clock, so that the next block may be
# clocked up to half a period early.
[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "lockup latches of the scan chains"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties scan_out low"

# Commit and status handshakes between ring_clk and ch_clk, each a toggle through mtc_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_ack", "u_regs.commit_req", "u_regs.snap_ack", "u_regs.snap_req"]
reason = "toggle handshakes of the commit and of the status copy, two flops in the far domain"

# Configuration and status are held while the far side copies them on a synchronized toggle.
[[crossing]]
scheme = "qualified"
from = ["u_regs.g_seq_shadow[*].g_word[*].value", "u_regs.g_filt_shadow[*].g_word[*].value", "u_regs.ctrl_shadow"]
to = ["u_regs.g_seq_live[*].live", "u_regs.g_filt_live[*].g_used.live", "u_regs.capture_on"]
reason = "shadow registers hold still from the commit write until the synchronized request has been acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_data"]
to = ["u_regs.status"]
reason = "the status snapshot holds still until the ring side has acknowledged the synchronized request"

[[crossing]]
scheme = "reset"
from = ["ch_rst_n"]
to = ["u_ch_rst_sync.stage"]
modes = ["func"]
reason = "asynchronous reset pin, released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stage"]
modes = ["func"]
reason = "asynchronous reset pin, released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ch_rst_sync.stage[1]", "u_ring_rst_sync.stage[1]"]
modes = ["func"]
reason = "each domain's reset is synchronized again into the other side of its crossings"
