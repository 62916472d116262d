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
# Nets of the cones
# ------------------------------------------------------------
# A boundary net is the released net at a register, block or port pin. An
# input port joins the cones behind its port buffer, which sign-off wants
# between each input and its logic.
proc eco_net {reference} {
    set kind [lindex $reference 0]
    switch $kind {
        new {
            set name "eco_[lindex $reference 1]"
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $name]
            }
            return $net
        }
        pin {
            set inst [find_instance [lindex $reference 1]]
            set iterm [$inst findITerm [lindex $reference 2]]
            if {$iterm eq "NULL"} {
                error "eco: [lindex $reference 1] has no pin [lindex $reference 2]"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block "eco_[$inst getName]_[lindex $reference 2]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$::block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL"} {
                error "eco: no port [lindex $reference 1]"
            }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match BUF* [[$buffer getMaster] getName]]} {
                    return [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
    }
    error "eco: unknown net reference $reference"
}

proc eco_connect {inst pins} {
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [[$inst getMaster] getName] has no pin $pin"
        }
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect [eco_net $reference]
    }
}

proc new_instance {name master_name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "eco: cannot create $name"
    }
    return $inst
}

# ------------------------------------------------------------
# Cone cells and changed registers
# ------------------------------------------------------------
# Cone cells as cones.tcl lists them, which are returned
proc eco_add_cone_cells {cells} {
    set added {}
    foreach cell $cells {
        lassign $cell name master pins
        set inst [new_instance "eco_[string trim $name _]" $master]
        eco_connect $inst $pins
        lappend added $inst
    }
    return $added
}

# The old input nets are returned to sweep the logic that only they read
proc eco_reconnect_registers {registers} {
    set old_nets {}
    foreach register $registers {
        lassign $register name pins
        set inst [find_instance $name]
        foreach {pin reference} $pins {
            lappend old_nets [[$inst findITerm $pin] getNet]
        }
        eco_connect $inst $pins
    }
    return $old_nets
}

# ------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------
# Cells whose outputs reach no load any more are removed, back from the
# changed registers' old inputs, and their names are returned
proc eco_remove_dead_logic {old_nets} {
    set removed {}
    set queue [lmap net $old_nets {$net getName}]
    while {[llength $queue]} {
        set net [$::block findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} continue
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]} continue
        set busy 0
        set inputs {}
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other isSpecial]} continue
            if {[$iterm isOutputSignal] && [llength [$other getITerms]] > 1} {
                set busy 1
            }
            if {[$iterm isInputSignal]} {
                lappend inputs [$other getName]
            }
        }
        if {$busy} continue
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend queue {*}$inputs
    }
    return $removed
}

# ------------------------------------------------------------
# Start locations of new cells
# ------------------------------------------------------------
# Each new cell starts at the centre of the placed cells that it
# connects to, in rounds, so that cells deep in a cone follow their
# neighbours. Legalizing then moves only the new cells.
proc eco_place_new_cells {cells} {
    set pending $cells
    for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
        set still {}
        foreach inst $pending {
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                    lappend points [location $other]
                }
                foreach bterm [$net getBTerms] {
                    foreach pin [$bterm getBPins] {
                        set box [$pin getBBox]
                        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                    }
                }
            }
            if {![llength $points]} {
                lappend still $inst
                continue
            }
            set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
        }
        set pending $still
    }
    if {[llength $pending]} {
        error "eco: [llength $pending] new cells have no placed neighbour"
    }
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
