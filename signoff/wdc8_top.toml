include = ["signoff/wdc8_top.limits.toml", "signoff/wdc_top.common.toml", "$top_dir/power_sources.toml"]
name = "wdc8_top"
design = "designs/wdc8_top.json"

# Release 2.0: the release 1.1 top at eight engines, two rows of four. The
# early run in CI gives the placed engine's views and the placed top instead.
[vars]
engine_views = "build/wdc8_engine/handoff"
top_dir      = "build/wdc8_top/final_layout"
eco_synth    = "build/wdc8_top/eco_synth"

# Release 2.1 is laid out from its RTL before the table status mend, which
# the ECO stage builds into the routed top, so the synthesized netlist is
# that of the mended RTL
[files]
synth = "$eco_synth/synth.v"
def   = "$top_dir/final.def"
gds   = "$top_dir/final.gds"

# The routed engine's abstract, layout and timing views
[[macro]]
name = "wdc8_engine"
lef  = "$engine_views/wdc8_engine.lef"
gds  = "$engine_views/wdc8_engine.gds"
lib  = { slow = "$engine_views/wdc8_engine_SS.lib", typical = "$engine_views/wdc8_engine_TT.lib", fast = "$engine_views/wdc8_engine_FF.lib" }

[[crossing]]
scheme = "static"
from   = ["u_bist_ctrl.tap_fail_q"]
to     = ["u_tap.dr_shift_q"]
reason = "an engine's BIST fail flags change only at a BIST start, whose done flags clear at the same edge, and at the clk edge at which that engine's done flag rises at the end of its run. A Capture-DR of MBIST_STATUS after a start needs an instruction scan first, long after the TAP sees the done flags clear through their synchronizer. At the end of a run the TAP still sees the engine's done flag low through its two-flop synchronizer and gates the engine's fail flags with it, so the changing flags reach the shift register only as 0, and they pass once the synchronized flag is high, at least a tck period after they settled. rst_n leaves the fail flags as they are"
