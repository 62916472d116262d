# ============================================================
# eco_common.tcl  Procedures of the functional ECO stages
# ============================================================

# ------------------------------------------------------------
# Names
# ------------------------------------------------------------
# The database keeps the brackets of a synthesized name escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_instance {name} {
    foreach candidate [list [db_name $name] $name] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no instance $name"
}

# ------------------------------------------------------------
# Start database
# ------------------------------------------------------------
# The start database's connections and instances, for the later stages
proc save_connections {file} {
    set out [open $file w]
    puts $out [list set start_connections [net_connections]]
    puts $out [list set start_instances [lmap inst [$::block getInsts] {$inst getName}]]
    close $out
}

# ------------------------------------------------------------
# Placement of new cells
# ------------------------------------------------------------
# Every other cell is locked while the new ones are legalized, so that
# no released cell moves, and gets its own status back after. Spread,
# the new cells are first placed again among the locked ones.
proc legalize_new_cells {cells {spread 0}} {
    set new [dict create]
    foreach inst $cells {
        dict set new [$inst getName] 1
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $new [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {$spread} {
        global_placement -incremental -timing_driven -density $::place_density -keep_resize_below_overflow 0
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
# func in the corners' own scenes and the other modes in scenes of
# their own, as the routed ECO stage times them
proc read_all_modes {} {
    set ::SIGNOFF_MODE func
    read_sdc -mode func $::sdc_file
    foreach mode {shift capture mbist} {
        set ::SIGNOFF_MODE $mode
        read_sdc -mode $mode $::sdc_file
        foreach corner $::repair_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [concat [cell_libraries $corner] [macro_libraries $corner]]
        }
    }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
    unset_dont_use [get_lib_cells $::hold_cells]
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}
