# ============================================================
# wdc_engine.cfg.tcl  Engine partition layout settings
# ============================================================

set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeram_256x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib]

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
# The engine is low and wide, so that two rows of three keep the top near
# 2:1. Its height is the tall SRAM (or the two input buffers stacked) and
# the interface band. Its width gives the placed cells 47% of the core
# less the macros: the synthesized cells with their scan twins, and 5%
# more for taps and repair buffers.
set target_utilization 0.47
set placement_growth   1.05
set interface_band     16.0
set macro_halo         2.16
set pin_side_keepout   3.0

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
set supply_pins    {M6}
set m5_strap_width 0.12
set m5_strap_pitch 2.7
set m6_strap_width 0.288
set m6_strap_pitch 5.4

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
# Every engine flop goes on a chain
set scan_exclude {}

# Macro pins whose outputs carry no path until the chains are stitched
set unstitched_pins {}

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
set signal_layers   M2-M6
set clock_layers    M4-M6
set place_density   0.62

# ------------------------------------------------------------
# Picture
# ------------------------------------------------------------
# Width in pixels, and whether macros carry their names
set picture_width 720
set picture_names true
