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

# ------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------
# The crosstalk bound times hold at FF with the coupling capacitance taken
# away, and the 1.x engine missed it by 3.9 ps at the SRAM write data with
# 12 ps in hand (run 012). The macros' clock pins keep 8 ps more hold in
# the repair stages, over the SDC's 10 ps.
set coupled_hold_ends {pins *u_macro/clk 18}
