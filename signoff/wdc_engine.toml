include = "signoff/wdc_engine.limits.toml"
name = "wdc_engine"
design = "designs/wdc_engine.json"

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

[files]
synth = "build/wdc_engine/synth.v"
def = "build/wdc_engine/placed.def"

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

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.05, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
