include = ["signoff/wdc8_engine.limits.toml", "signoff/wdc_engine.common.toml"]
name = "wdc8_engine"
design = "designs/wdc8_engine.json"

# Release 2.0: the engine RTL of release 1.x in an outline of about
# 132 x 122 um, which keeps the eight-engine top near 2:1
[files]
synth = "build/wdc8_engine/synth.v"
def   = "build/wdc8_engine/final.def"
gds   = "build/wdc8_engine/final.gds"
