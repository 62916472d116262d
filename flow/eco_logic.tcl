# ============================================================
# eco_logic.tcl  Functional ECO: cones copied in and placed
# ============================================================

source flow/stage.tcl
source flow/eco_common.tcl

open_stage start.odb -repair -tree
set block [ord::get_db_block]
set db    [ord::get_db]

# The start database's connections, against which the routing stage
# finds the nets to route again
save_connections $results/start_connections.tcl

source $results/cones.tcl

# ------------------------------------------------------------
# New registers, as scan flops
# ------------------------------------------------------------
# Each new flop is made as its scan twin, with SI on its own output until
# the splice and SE on scan_en until its scan-enable leaf is built
set scan_enable [[$block findBTerm scan_en] getNet]
set added {}
foreach register $eco_new_registers {
    lassign $register name master pins
    if {[dict exists $scan_twins $master]} {
        set master [dict get $scan_twins $master]
    }
    set inst [new_instance [db_name $name] $master]
    eco_connect $inst $pins
    [$inst findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect $scan_enable
    lappend added $inst
}

# ------------------------------------------------------------
# Cone cells and changed registers
# ------------------------------------------------------------
lappend added {*}[eco_add_cone_cells $eco_cells]
set removed [eco_remove_dead_logic [eco_reconnect_registers $eco_changed_registers]]
set removed_file [open $results/removed_cells.txt w]
puts $removed_file [join $removed \n]
close $removed_file
puts "eco: [llength $eco_new_registers] registers and [llength $eco_cells] cone cells added,\
      [llength $eco_changed_registers] registers reconnected, [llength $removed] dead cells removed"

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
remove_fillers
eco_place_new_cells $added
legalize_new_cells $added 1

write_db $results/logic.odb
