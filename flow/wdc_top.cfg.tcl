# ============================================================
# wdc_top.cfg.tcl  Top level layout settings
# ============================================================

set engine_views $::env(ENGINE_VIEWS)
set macro_lefs   [list $engine_views/wdc_engine.lef]
set macro_libs   [list $engine_views/wdc_engine_$corner.lib]

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
# Engines in two rows of three. The spine between the rows holds the
# scheduler, the coarse index, the AXI master and the return paths.
set engine_count      6
set west_column      35.0
set channel          10.0
set spine            40.0
set north_strip       7.5
set south_strip       7.5
set east_strip        5.0
set macro_halo        1.08
set pin_side_keepout  0.0

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------
# Request and return pins share the north edge over the engine columns
# (set in the floorplan); these groups take the other edges.
set pin_hor_layers M4
set pin_ver_layers M5
set pin_groups {
    bottom 0.45 0.55  {clk rst_n}
    bottom 0.10 0.95  {m_axi_*}
    left   0.05 0.35  {tck tms tdi tdo trst_n}
    left   0.35 0.60  {hclk hresetn s_ahb_*}
    left   0.60 0.98  {scan_en test_mode scan_in* scan_out*}
}

# ------------------------------------------------------------
# Power grid
# ------------------------------------------------------------
# The top's own rows get the engine's straps; the M8 and M9 mesh covers
# the whole block and reaches the engines' M6 pins by via stacks.
set supply_pins     {M9}
set m5_strap_width  0.12
set m5_strap_pitch  2.7
set m6_strap_width  0.288
set m6_strap_pitch  5.4
set mesh_width      1.6
set mesh_spacing    1.0
set mesh_pitch      10.0
set mesh_offset     2.0
set stack_cut_pitch {0.34 0.08}
set mesh_cut_pitch  0.114

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
# Reset synchronizers and the TAP stay off the chains
set scan_exclude {*reset_sync* *u_tap*}

# Scan outputs driven by these engine pins carry no path until the
# engine chains are stitched
set unstitched_pins {scan_out*}

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
set signal_layers   M2-M7
set clock_layers    M4-M7
set place_density   0.55

# ------------------------------------------------------------
# Picture
# ------------------------------------------------------------
# Width in pixels, and whether macros carry their names
set picture_width 720
set picture_names false
