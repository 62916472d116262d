include = ["signoff/wdc_top.limits.toml", "signoff/wdc_top.common.toml", "$eco_dir/power_sources.toml"]
name = "wdc_top_eco"
design = "designs/wdc_top_eco.json"
# Every tool's time-out doubled: in run 032 the final netlist's
# errlog_saturation run (1 ms of simulated time at about 1 us a second)
# gave no verdict within the single time-out, alone on the machine, while
# the synthesized netlist's run ended in 689 to 722 s
patience = 2

# Release 1.1: the error log as a functional ECO on the routed 1.0 top. The
# bench run in CI gives the placed engine's views and the placed top's
# bump sources instead.
[vars]
engine_views = "build/wdc_engine/handoff"
eco_dir      = "build/wdc_top/eco_layout"

[files]
synth = "$eco_dir/synth.v"
def   = "$eco_dir/final.def"
gds   = "$eco_dir/final.gds"

# The routed engine's abstract, layout and timing views
[[macro]]
name = "wdc_engine"
lef  = "$engine_views/wdc_engine.lef"
gds  = "$engine_views/wdc_engine.gds"
lib  = { slow = "$engine_views/wdc_engine_SS.lib", typical = "$engine_views/wdc_engine_TT.lib", fast = "$engine_views/wdc_engine_FF.lib" }

# ------------------------------------------------------------
# What the ECO keeps of the released top
# ------------------------------------------------------------
[frozen]
start  = "build/wdc_top/final_layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the new flops join the clock tree on leaves of their own, each fed from a net of the nearest released clk leaf's branch and delayed to its arrival, so released leaves keep their sinks; the cells that only the changed registers' old inputs read are removed as dead logic"
# begin except list, written by scripts/frozen_except.py
except = [
    "eco_clock_leaf_*",
    "u_error_log.*",
    "hold15445",
    "hold15427",
    "hold15434",
    "hold15433",
    "hold15432",
    "hold15436",
    "hold15423",
    "hold15426",
    "hold15421",
    "hold15438",
    "hold15420",
    "hold15419",
    "hold15424",
    "hold15505",
    "hold15446",
    "hold15417",
    "hold15439",
    "hold15440",
    "hold15435",
    "hold15428",
    "hold15443",
    "hold15418",
    "hold15431",
    "hold15442",
    "hold15429",
    "_46485_",
    "hold15517",
    "hold15506",
    "hold15422",
    "hold15425",
    "hold15444",
    "hold15441",
    "hold14565",
    "_61499_",
    "_59716_",
    "_59723_",
    "_59724_",
    "_46547_",
    "_46567_",
    "_46569_",
    "_46571_",
    "_46573_",
    "_46575_",
    "_46577_",
    "_46579_",
    "_46581_",
    "_46583_",
    "_46585_",
    "_46549_",
    "_46587_",
    "_46589_",
    "_46591_",
    "_46593_",
    "_46595_",
    "_46597_",
    "_46599_",
    "_46601_",
    "_46603_",
    "_46605_",
    "_46551_",
    "_46607_",
    "_46609_",
    "_46553_",
    "_46555_",
    "_46557_",
    "_46559_",
    "_46561_",
    "_46563_",
    "_46565_",
    "_46479_",
    "_46499_",
    "_46501_",
    "_46503_",
    "_46505_",
    "_46507_",
    "_46509_",
    "_46511_",
    "_46513_",
    "_46515_",
    "_46517_",
    "_46481_",
    "_46519_",
    "_46521_",
    "_46523_",
    "_46525_",
    "_46527_",
    "_46529_",
    "_46531_",
    "_46533_",
    "_46535_",
    "_46537_",
    "_46483_",
    "_46539_",
    "_46541_",
    "hold15414",
    "_46487_",
    "_46489_",
    "_46491_",
    "_46493_",
    "_46495_",
    "_46497_",
    "_61494_",
    "_61498_",
    "_61497_",
    "_59717_",
    "_59715_",
    "_59718_",
    "_59722_",
    "_46545_",
    "_46452_",
    "_46544_",
    "_46542_",
    "rebuffer2879",
    "_46498_",
    "_46500_",
    "_46502_",
    "_46504_",
    "_46506_",
    "_46508_",
    "_46510_",
    "_46512_",
    "_46514_",
    "rebuffer2881",
    "_46516_",
    "_46480_",
    "_46518_",
    "rebuffer2882",
    "_46520_",
    "_46522_",
    "_46524_",
    "_46526_",
    "_46528_",
    "_46530_",
    "_46532_",
    "_46534_",
    "_46536_",
    "rebuffer2876",
    "_46538_",
    "_46540_",
    "_46484_",
    "_46486_",
    "_46488_",
    "rebuffer2877",
    "_46490_",
    "_46492_",
    "_46494_",
    "_46496_",
    "rebuffer5996",
    "rebuffer8009",
    "rebuffer6802",
    "_46478_",
    "rebuffer8017",
    "_46463_",
    "rebuffer8018",
    "rebuffer8019",
    "rebuffer8021",
    "_36001_",
    "rebuffer8010",
    "rebuffer8025",
    "rebuffer8028",
    "rebuffer8011",
    "rebuffer8014",
    "rebuffer8015",
    "_59714_",
    "_59713_",
    "_59721_",
    "_46457_",
    "_46462_",
    "_46476_",
    "_46477_",
    "_59719_",
    "_59720_",
    "_46455_",
    "_46461_",
    "_46469_",
    "_46475_",
    "_39145_",
    "_39144_",
    "_46460_",
    "_46474_",
    "_46459_",
    "_46471_",
    "_46468_",
    "_46473_",
    "_46458_",
    "_45372_",
    "_46470_",
    "_46464_",
    "_46465_",
    "_46467_",
    "_46472_",
    "input12192",
    "input12194",
    "_46466_",
    "input12193",
]
# end except list

# ------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------
# The budget of added cells that the specification derives for the change
[[goal]]
figure = "cells_added"
max    = 3700

# Release 1.x: rst_n clears the fail flags too (WDC Specification, section 3.5)
[[crossing]]
scheme = "static"
from   = ["u_bist_ctrl.tap_fail_q"]
to     = ["u_tap.dr_shift_q"]
reason = "the BIST fail flags hold still from BIST done until the next start, which only the TAP gives, and MBIST_STATUS carries the synchronized done flag beside them. This holds except in the two tck cycles after a rst_n, which clears the fail flags together with the done flags while the TAP still sees the done flags set (WDC Specification, section 3.5)"
