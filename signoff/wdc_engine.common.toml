# ==============================================================
# wdc_engine.common.toml  Engine sign-off settings of every release
# ==============================================================
# Included by the engine of releases 1.x and the reshaped engine of
# release 2.0, which differ in their design description and files.

[[mode]]
name = "func"
sdc = ["constraints/wdc_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdc_engine.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wdc_engine.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wdc_engine.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains replace the plain flops after placement; the RTL ties the scan outputs low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches at the end of each chain, where it leaves the partition"

[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.05, 0.2]
output_ns = [0.0, 0.2]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.05, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# A chain end leaves its lockup latch on the falling edge in shift
[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.05, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[allow]]
what   = "unread_input"
names  = ["fch_r_last", "test_mode"]
reason = "the engine counts the beats of each burst, and its reset needs no test bypass, since the top's reset is already synchronous to clk; both pins keep the engine's interface whole"
