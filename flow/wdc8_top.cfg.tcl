# ============================================================
# wdc8_top.cfg.tcl  Eight-engine top level layout settings
# ============================================================

# The release 1.x top's settings, with the reshaped engine in two rows of four
source flow/wdc_top.cfg.tcl

set macro_lefs [list $engine_views/wdc8_engine.lef]
proc macro_libraries {corner} {
    return [list $::engine_views/wdc8_engine_$corner.lib]
}
set macro_libs [macro_libraries $corner]

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
set engine_count 8
set scan_port_first [expr {6 * $engine_count}]

# Each half's read-data register stands at the centre of its four
# engines' fetch pins
set anchored_registers {u_axi_master.half_data_q*}

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------
# The die's centre lies under column 1, since the west column moves the
# array east, so clk takes the array's centre below the channel between
# columns 1 and 2, where the trunk rises to the spine
set clock_pin_span 2.0
set pin_groups {
    bottom 0.45 0.55  {rst_n}
    bottom 0.10 0.95  {m_axi_*}
    left   0.05 0.35  {tck tms tdi tdo trst_n}
    left   0.35 0.60  {hclk hresetn s_ahb_*}
    left   0.60 0.98  {scan_en test_mode scan_in* scan_out*}
}

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# The gated trees' leaves are balanced on the global routes and then sized
# among these buffers, which brought the 1.0 top's port skew from 43.5 to
# 21.1-25.6 ps (run 014)
set gated_leaf_balance 1

# The spine buffer drives a buffer in each half, which drives its two
# columns
set trunk_halves 1

# The nets of the trunk, taps, feeders and gated roots route as clock nets
set own_clock_nets 1
set clock_trim_buffers {BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
                        BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# The crosstalk bound times hold at FF with the coupling capacitance taken
# away, and the 1.x top missed it by 4.3 to 5.0 ps at input ports' first
# registers (m_axi_rdata, req2_tile) with 20 ps in hand (run 012). Their
# clock pins keep 8 ps more hold in the repair stages, over the SDC's 10 ps.
set coupled_hold_ends {ports {m_axi_r* req*} 18}

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------
# The read-data broadcast from each half's register to its four engines
# is routed at twice each layer's spacing, since the crosstalk bound
# failed on it by 140 ps in release 1.x (run 012). A 40 um spine has 833
# M4 and 625 M6 tracks, and the broadcast's 256 nets at double spacing
# take about 512 of them where they run side by side, so the other long
# buses keep the layer's own spacing.
#set spaced_from    {u_axi_master.half_data_q*}
set spaced_spacing *2

# ------------------------------------------------------------
# ECO on the extracted routes
# ------------------------------------------------------------
# A second round repairs on the wires that the first routed, and its hold
# repair keeps 15 ps of setup, over the 11.8 ps by which sign-off read the
# scan_in[48] path worse than this extraction; the slew margin is the
# 20% by which sign-off read the worst rerouted net above it (run 021)
set eco_rounds            2
set eco_hold_setup_margin 15
set eco_slew_margin       20

# The hold cell on scan_in[48] into u_ahb_slave.hresp_q at LVT: sign-off
# read the path 11.8 ps worse in setup than the ECO stage, and its hold at
# FF in shift at least 21.7 ps against 25.7 ps here (run 021)
set eco_hold_cell_flavors {{u_ahb_slave.hresp_q$_SDFFE_PP0P_/SI} HB2xp67_ASAP7_75t_L}

# Slew repaired once more after the last hold repair (run 021)
set eco_slew_after_hold 1

# Cluster 3's clock gate at LVT, for its clock-gating setup from
# ret3_ready (run 021)
set eco_cell_flavors {{g_cluster[3].u_return_path.u_head_gate.u_icg} ICGx1_ASAP7_75t_L}
