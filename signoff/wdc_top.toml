include = "signoff/wdc_top.limits.toml"
name = "wdc_top"
design = "designs/wdc_top.json"

[[mode]]
name = "func"
sdc = ["constraints/wdc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdc_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/wdc_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wdc_top.sdc"]

[[macro]]
name = "wdc_engine"
lef = "build/wdc_engine/views/wdc_engine.lef"
lib = { slow = "build/wdc_engine/views/wdc_engine_SS.lib", typical = "build/wdc_engine/views/wdc_engine_TT.lib", fast = "build/wdc_engine/views/wdc_engine_FF.lib" }

[files]
synth = "build/wdc_top/synth.v"
def = "build/wdc_top/placed.def"

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name      = "req*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "ret*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "m_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "s_ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name     = "tms"
input_ns = [10.0, 10.0]

[[timing.port]]
name     = "tdi"
input_ns = [10.0, 10.0]

[[timing.port]]
name      = "tdo"
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
