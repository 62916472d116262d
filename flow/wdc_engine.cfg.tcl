# ============================================================
# wdc_engine.cfg.tcl  Engine partition layout settings
# ============================================================

set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]

# The SRAMs have a typical view only, which every corner reads
proc macro_libraries {corner} {
    return [list $::platform/lib/NLDM/fakeram_256x128.lib $::platform/lib/NLDM/fakeram_256x64.lib]
}
set macro_libs [macro_libraries $corner]

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
# The engine is low and wide, so that two rows of three keep the top near
# 2:1. Its height is the tall SRAM (or the two input buffers stacked) and
# the interface band. Its width gives the placed cells 52.8% of the core
# less the macros: the synthesized cells with their scan twins, and 5%
# more for taps and repair buffers. The clock tree, lockup latches and
# hold repair add about 5% more by routing (run 008: 6,126 um2 estimated,
# 6,445 um2 routed), which brings the routed engine to 55.5%, inside the
# specification's 56%.
set target_utilization 0.528
set placement_growth   1.05
set interface_band     16.0
set macro_halo         2.16
set pin_side_keepout   3.0

# The lowest pin of the upper input buffer lies 48 nm above its edge, too
# near the lower buffer's blockage for a wire to leave it, so the two
# stand three M4 tracks apart. The engine keeps its row count.
set macro_stack_gap 0.144

# Die margin around the core (bottom, top, left, right), a row high and
# four sites wide: the outer rails and their via stacks then stay inside
# the die, and the engine's abstract leaves the pins at its edge clear of
# its blockages
set core_margin {0.27 0.27 0.216 0.216}

# Macro instances by role
set fine_index_macro  {u_fine_index*}
set reorder_macro     {u_reorder*}
set input_buffer0     {u_inbuf0*}
set input_buffer1     {u_inbuf1*}

# Share of the free span between the input buffers and the reorder
# buffer that lies west of the fine index (the decode lanes)
set lane_share 0.62

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------
# All signal pins are on the north edge, which faces the spine at the top.
# Groups run west to east in the order of the data flow below them.
set pin_hor_layers M4
set pin_ver_layers M5
set pin_groups {
    top  0.02 0.36  {fch_* sts_credit}
    top  0.36 0.64  {clk rst_n dsp_* cfg_* bist_* scan_* test_mode}
    top  0.64 0.98  {rel_* ret_* sts_done* sts_idle}
}

# ------------------------------------------------------------
# Power grid
# ------------------------------------------------------------
# M5 and M6 straps also cross the SRAMs' M4 supply bars. The M6 straps
# are the partition's supply pins, which the top reaches by via stacks.
set supply_pins      {M6}
set m5_strap_width   0.12
set m5_strap_spacing 0.072
set m5_strap_pitch   2.7
set m5_strap_offset  0.3
set m6_strap_width   0.288
set m6_strap_pitch   5.4

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
# Every engine flop goes on a chain
set scan_exclude {}

# Macro pins whose outputs carry no path until the chains are stitched
set unstitched_pins {}

# Chains, the first scan port they take, the width of the bands that the
# chain order snakes through, and the fanout of the scan_en tree
set scan_chains        6
set scan_port_first    0
set scan_band          2.16
set scan_enable_fanout 24
set scan_enable_span   1000.0

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
set signal_layers   M2-M6
set clock_layers    M4-M6
set place_density   0.62

# ------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------
# Skew limit and hold margins in ps. Hold inside the engine reads a few ps
# worse in flat timing of the whole block than alone, so it keeps a margin.
set repair_corners         {SS FF}
set clock_wire_layer       M5
set sram_clock_pin         clk
set sram_clock_buffer      BUFx8_ASAP7_75t_R
set clock_cluster_size     20
set clock_cluster_diameter 30
set clock_skew_limit       30
set hold_margin            8
set route_hold_margin      12
set eco_hold_margin        12

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
# Share of each layer's tracks that global routing leaves to the
# detailed router
set route_adjustments {M2 0.30 M3-M6 0.20}
set route_allow_overflow 0

# ------------------------------------------------------------
# Picture
# ------------------------------------------------------------
# Width in pixels, and whether macros carry their names
set picture_width 720
set picture_names true
