include = ["signoff/wdc_engine.limits.toml", "signoff/wdc_engine.common.toml"]
name = "wdc_engine"
design = "designs/wdc_engine.json"

[files]
synth = "build/wdc_engine/synth.v"
def   = "build/wdc_engine/final.def"
gds   = "build/wdc_engine/final.gds"
