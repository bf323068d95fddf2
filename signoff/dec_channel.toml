# ----------------------------------------------------------------
# dec_channel.toml  Sign-off of the channel partition
# ----------------------------------------------------------------
include = "signoff/dec_channel.limits.toml"
design  = "designs/dec_channel.json"

[vars]
layout = "build/dec_channel"

[files]
synth = "$layout/synth.v"
odb   = "$layout/final.odb"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/dec_channel_func.sdc", "constraints/dec_channel.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dec_channel_shift.sdc", "constraints/dec_channel.sdc"]

# ----------------------------------------------------------------
# Port budgets, derived from the top level's
# ----------------------------------------------------------------
# mod_data: the top's 3.4 ns from the clk_dsp pin, plus its input buffer
# and wire of at most 0.3 ns at the slow corner.
[[timing.port]]
name     = ["mod_data*"]
modes    = ["func"]
input_ns = [0.0, 3.7]
against  = "pin"

# Other ports: top register clock to output 0.35 ns, 2 mm of buffered route
# 1.15 ns and 0.3 ns of skew (1.8 ns in), or route, setup 0.21 ns and skew
# (1.66 ns out), and test ports at the top's 2.13 ns plus 0.3 ns.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

# Shift: the top's 10 ns on every port, plus 0.3 ns of buffer and wire.
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.3]
output_ns = [0.0, 10.3]
driver    = "sg13g2_buf_2"
load_ff   = 20.0

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops and stitches two chains after synthesis"

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition has no reset synchronizer to bypass, and keeps the port for the common test interface"

# ----------------------------------------------------------------
# Power
# ----------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"
