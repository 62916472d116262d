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
# engines' fetch pins. The request ports' tile registers stand at their
# pins: from the spine, 130 um away, the req<c>_tile paths met +7.3 ps at
# x1.0 and -93.6 ps with the coupling doubled (run 025).
set anchored_registers {u_axi_master.half_data_q* g_port*.u_port.entry_q* g_port*.u_port.fresh_group_q*}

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
# Crosstalk
# ------------------------------------------------------------
# The crosstalk bound doubles the coupling capacitance for setup. On the
# 2.0 top its failing nets held 51 to 70% of their wire capacitance as
# coupling in sign-off's extraction, and weak drivers on 80 to 170 um
# wires lost up to 370 ps (run 024). Setup and design rules are repaired
# with the signal wires' capacitance raised by that share, so that
# drivers and repeaters are sized for the doubled coupling.
set setup_coupling_scale 1.65

# Repeaters on every long wire, a segment at most 60 um apart. A segment
# of 60 um of M4 behind a BUFx4 takes about 47 ps at SS with the coupling
# doubled and 36 ps without, so the 500 um from the west edge's scan
# inputs to engine column 3 take about 390 ps at x2.0. Without the bound
# on length, the repairs left single nets of 100 to 390 um, among them
# the reset's and the scan ports' (run 025).
set max_wire_length 60

# The read-data hold muxes stand at their half registers, and each return
# path's head clock gate with its enable logic at the gated registers
set anchored_inputs 1
set anchored_gates  {g_cluster*.u_return_path.u_head_gate.u_icg}

# The ECO stage times on sign-off's extraction from the DEF, hold at FF
# also with the coupling removed, and repairs setup once with the
# coupling doubled, as the bound times them (runs 024 and 025)
set def_extraction     1
set eco_bound_coupling {FF 0.0}
set eco_setup_coupling 2.0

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

# On sign-off's extraction the ECO stage aims at the closure margins:
# setup +20 ps and hold +10 ps at the bound's coupling of 0, each with a
# few ps for the wires that its own changes reroute
set eco_setup_margin      25
set eco_hold_margin       12

# Slew repaired once more after the last hold repair (run 021)
set eco_slew_after_hold 1

# The delay chains of the gated leaves are cut on the extraction, where
# the far leaves of cluster 2's tree read on time (run 029)
set eco_gated_leaf_cut 1

# Port registers later than 45 ps after the mean clock arrival at SS, the
# port skew aim, move to the latest leaf within 25 um that stands no more
# than 40 ps after it. The wire to the new leaf and the repairs after the
# move took up to 8 ps of the 10 ps below the limit (run 030).
set eco_port_skew  {clk SS 45 40 25}
set eco_held_ports {clk hclk tck rst_n hresetn trst_n scan_en test_mode}
