# ============================================================
# stage.tcl  Settings and database of one layout stage
# ============================================================

set design  $::env(DESIGN)
set results $::env(RESULTS)

source flow/libraries.tcl
source flow/$design.cfg.tcl
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

# ------------------------------------------------------------
# Stage database
# ------------------------------------------------------------
# A stage's database with its libraries and constraints. Repair stages
# read both repair corners, and stages after the tree read the SDC with
# the clocks propagated.
proc open_stage {database args} {
    foreach option $args {
        if {$option ni {-repair -tree}} {
            error "open_stage: unknown option $option"
        }
    }

    read_db $::results/$database
    layout_tool_settings
    if {"-repair" in $args} {
        read_corner_libraries $::repair_corners
    } else {
        read_libraries
    }
    if {"-tree" in $args} {
        set ::clock_tree_built 1
    }
    read_sdc constraints/$::design.sdc
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
    unset_dont_use [get_lib_cells $::hold_cells]
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
