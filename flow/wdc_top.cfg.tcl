# ============================================================
# wdc_top.cfg.tcl  Top level layout settings
# ============================================================

set engine_views $::env(ENGINE_VIEWS)
set macro_lefs   [list $engine_views/wdc_engine.lef]
proc macro_libraries {corner} {
    return [list $::engine_views/wdc_engine_$corner.lib]
}
set macro_libs   [macro_libraries $corner]

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
# Engines in two rows of three. The spine between the rows holds the
# scheduler, the coarse index, the AXI master and the return paths.
set engine_count      6
set west_column      35.0
set channel           9.9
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
# The top's own rows get the engine's straps. M7 straps join them and the
# engines' M6 pins to the M8 and M9 mesh, which covers the whole block.
set supply_pins      {M9}
set m5_strap_width   0.12
set m5_strap_spacing 0.072
set m5_strap_pitch   2.7
set m5_strap_offset  0.3
set m6_strap_width   0.288
set m6_strap_pitch   5.4
set m7_strap_width   0.544
set m7_strap_spacing 0.2
set m7_strap_pitch   10.0
set m7_strap_offset  7.0
set engine_m7_pitch  5.0
set mesh_width       2.0
set mesh_spacing     1.0
set mesh_pitch       6.0
set mesh_offset      2.0
set stack_cut_pitch  {0.34 0.08}
set mesh_cut_pitch   0.114

# Bumps for the IR analysis: the array's pitch, the pad's width, and the
# step of the feed points along each strap under a pad
set bump_layer      M9
set bump_pitch      50.0
set bump_pad        16.0
set bump_point_step 2.0

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
# Reset synchronizers and the TAP stay off the chains
set scan_exclude {*reset_sync* *u_tap*}

# Scan outputs driven by these engine pins carry no path until the
# engine chains are stitched
set unstitched_pins {scan_out*}

# The top's own chains follow the engines' six each on the scan ports
set scan_chains        8
set scan_port_first    [expr {6 * $engine_count}]
set scan_band          3.0
# Leaves of 24 left the SE pins of some head registers at 330 ps, over
# the cells' 320 ps limit. A group of the tree spans at most
# scan_enable_span um at any level.
set scan_enable_fanout 16
set scan_enable_span   40.0
# Repairs leave the tree's buffers as they are (run 010)
set keep_scan_enable_tree 1

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
set signal_layers   M2-M7
set clock_layers    M4-M7
set place_density   0.55

# ------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------
# The trunk's column and tap buffers, the clock gates' feeders and the
# hclk tree are delayed in steps of one delay buffer (about
# clock_delay_step ps at SS) until the engines, the top's registers and
# the gated registers are clocked together.
set repair_corners          {SS FF}
set clock_wire_layer        M5
set other_clock_ports       {hclk tck}
set clock_tap_buffer        BUFx12_ASAP7_75t_R
set clock_delay_buffer      BUFx4_ASAP7_75t_R
set clock_delay_step        20
set clock_delay_limit       16
set phase_clock_ports       {hclk}
set clock_phase_delay_limit 32
set clock_cluster_size      20
set clock_cluster_diameter  30
set clock_skew_limit        30
set hold_margin             5
set route_hold_margin       20
# Shift paths from hclk into clk read up to 9 ps worse in sign-off than
# in the ECO stage's extraction (run 008), and the top's registers into
# the engines' inputs at FF up to 12 ps worse (run 010)
set eco_hold_margin         22
# Input paths from ret<c>_ready read 29 ps worse in sign-off than here,
# and the margin leaves 16 ps over that (run 007)
set eco_setup_margin        45
# Percent of each slew limit that the ECO stage keeps in hand (run 010)
set eco_slew_margin         10

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
# Share of each layer's tracks that global routing leaves to the detailed
# router. The north strip over clusters 2 and 3, where their return
# buses leave the channel between two engines, has kept up to five tracks
# of overflow, which the detailed router is then left to clear.
set route_adjustments    {M2 0.20 M3-M7 0.10}
set route_allow_overflow 1

# ------------------------------------------------------------
# Picture
# ------------------------------------------------------------
# Width in pixels, and whether macros carry their names
set picture_width 720
set picture_names false
