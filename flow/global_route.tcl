# ============================================================
# global_route.tcl  Global routing and repair on its wires
# ============================================================

source flow/stage.tcl

open_stage cts.odb -repair -tree

# ------------------------------------------------------------
# Global routing
# ------------------------------------------------------------
# Each layer keeps a share of its tracks for the detailed router
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

# A level whose settings allow it goes on with a few tracks of overflow,
# which the detailed router is left to clear
set congestion_option [expr {$route_allow_overflow ? "-allow_congestion" : ""}]
global_route -congestion_iterations 50 -congestion_report_file $results/congestion.rpt -verbose {*}$congestion_option

# ------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $route_hold_margin {*}[hold_repair_options]
detailed_placement

# The repaired netlist is routed afresh, so that its guides and overflow
# are those that the detailed router gets
global_route -congestion_iterations 50 -congestion_report_file $results/congestion_repaired.rpt {*}$congestion_option

check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $repair_corners {
    puts "global_route: corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/grouted_limits.rpt

write_db $results/grouted.odb
write_guides $results/grouted.guide
