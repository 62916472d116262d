include = ["signoff/wdc_top.limits.toml", "signoff/wdc_top.common.toml", "$top_dir/power_sources.toml"]
name = "wdc_top"
design = "designs/wdc_top.json"

# The routed engine's views and the top's routed layout. The early run in
# CI gives the placed engine's views and the placed top instead.
[vars]
engine_views = "build/wdc_engine/handoff"
top_dir      = "build/wdc_top/final_layout"

[files]
synth = "$top_dir/synth.v"
def   = "$top_dir/final.def"
gds   = "$top_dir/final.gds"

# The routed engine's abstract, layout and timing views
[[macro]]
name = "wdc_engine"
lef  = "$engine_views/wdc_engine.lef"
gds  = "$engine_views/wdc_engine.gds"
lib  = { slow = "$engine_views/wdc_engine_SS.lib", typical = "$engine_views/wdc_engine_TT.lib", fast = "$engine_views/wdc_engine_FF.lib" }

# Release 1.x: rst_n clears the fail flags too (WDC Specification, section 3.5)
[[crossing]]
scheme = "static"
from   = ["u_bist_ctrl.tap_fail_q"]
to     = ["u_tap.dr_shift_q"]
reason = "the BIST fail flags hold still from BIST done until the next start, which only the TAP gives, and MBIST_STATUS carries the synchronized done flag beside them. This holds except in the two tck cycles after a rst_n, which clears the fail flags together with the done flags while the TAP still sees the done flags set (WDC Specification, section 3.5)"
