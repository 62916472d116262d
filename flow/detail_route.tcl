# ============================================================
# detail_route.tcl  Fill, detailed routing and final database
# ============================================================

source flow/stage.tcl

open_stage grouted.odb -repair -tree

# ------------------------------------------------------------
# Fill
# ------------------------------------------------------------
# Decaps and fillers go in before the wires, since decaps placed beside
# finished wires can break spacing
filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $results/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

foreach net {VDD VSS} {
    check_power_grid -net $net
}

# The database and DEF are written ahead of extraction
write_db $results/routed.odb
write_def $results/routed.def
