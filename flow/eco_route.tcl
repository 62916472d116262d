# ============================================================
# eco_route.tcl  Functional ECO: repair in every mode and routing
# ============================================================

source flow/stage.tcl
source flow/eco_common.tcl

read_db $results/stitched.odb
layout_tool_settings
read_corner_libraries $repair_corners
set ::clock_tree_built 1
read_all_modes
if {[info exists keep_scan_enable_tree] && $keep_scan_enable_tree} {
    keep_scan_enable_tree
}
set block [ord::get_db_block]
source $results/start_connections.tcl

# ------------------------------------------------------------
# Released cells
# ------------------------------------------------------------
# Repairs may buffer any net, but size and move only new cells, so every
# released cell keeps its place and cell
set released [dict create]
foreach name $start_instances {
    dict set released $name 1
}
set touch_kept {}
set new_cells {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend touch_kept $inst
        }
    } else {
        lappend new_cells $inst
    }
}
puts "eco: [llength $new_cells] new cells, [dict size $released] released"

proc new_instances {} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::released [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# ------------------------------------------------------------
# Routes of the new and changed nets
# ------------------------------------------------------------
# Fill goes in before the wires, as in the routing stage, and is placed
# again round the cells of each repair round
filler_placement $filler_cells
global_connect
global_route -start_incremental
route_changes $start_connections
extract
report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------
# Repair in every mode, at SS and FF
# ------------------------------------------------------------
# Rounds of repair on the extracted wires, each routed, until setup and
# hold are met or three rounds have run
for {set round 1} {$round <= 3} {incr round} {
    remove_fillers
    set before [net_connections]
    global_route -start_incremental
    repair_design -slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]
    if {[info exists eco_setup_margin]} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    }
    repair_hold $eco_hold_margin
    restore_port_buffers $port_buffer
    legalize_new_cells [new_instances]
    filler_placement $filler_cells
    global_connect
    set changed [route_changes $before]
    extract
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "eco: round %d, %d nets routed again, setup %.1f ps, hold %.1f ps" $round $changed $setup $hold]
    if {$changed == 0 || ($setup >= 0 && $hold >= 0)} break
}

# ------------------------------------------------------------
# Fill and final database
# ------------------------------------------------------------
foreach inst $touch_kept {
    $inst setDoNotTouch 0
}
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $results/final.odb
write_def $results/final.def

extract
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $repair_corners {
    puts "eco: corner $corner"
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
}
