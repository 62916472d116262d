# ============================================================
# wdc8_engine.cfg.tcl  Reshaped engine of the eight-engine top
# ============================================================

# The release 1.x engine's settings, but for its outline
source flow/wdc_engine.cfg.tcl

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------
# Four engines across give a top of W = 69.7 + 4w by H = 15.1 + s + 2h,
# with the west column, the east strip and three channels in the first
# term and the north and south strips in the second. W = 2H gives
# w = h + (2s - 39.5) / 4, 10.1 um for the 40 um spine. The engine keeps
# the cell area and utilization of release 1.x, so its height is the root
# of that area with this width, about 121 um. The macros keep their places
# on the outer edge, and the extra height holds rows between them and the
# interface band.
set width_over_height 10.125

# Repair for the crosstalk bound's doubled coupling adds about 2% of cell
# area (run 025: 6,465 to 6,596 um2 routed, 56.8%), so the placed cells
# take a smaller share of the core and the routed engine stays within 56%
set target_utilization 0.520

# ------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------
# The crosstalk bound times hold at FF with the coupling capacitance taken
# away, and the 1.x engine missed it by 3.9 ps at the SRAM write data with
# 12 ps in hand (run 012). The macros' clock pins keep 8 ps more hold in
# the repair stages, over the SDC's 10 ps.
set coupled_hold_ends {pins *u_macro/clk 18}

# ------------------------------------------------------------
# Crosstalk
# ------------------------------------------------------------
# The crosstalk bound doubles the coupling capacitance for setup. The 2.0
# engine's failing nets, from the reorder buffer's error flag to its
# return registers, held 59% of their wire capacitance as coupling and
# lost up to 200 ps (run 024). Setup and design rules are repaired with
# the signal wires' capacitance raised by the share that the bound adds.
set setup_coupling_scale 1.65

# The ECO stage times on sign-off's extraction from the DEF, hold at FF
# also with the coupling removed, and repairs setup once with the
# coupling doubled, as the bound times them (runs 024 and 025)
set def_extraction     1
set eco_bound_coupling {FF 0.0}
set eco_setup_coupling 2.0
