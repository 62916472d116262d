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
# Cone cells
# ------------------------------------------------------------
foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [new_instance "eco_[string trim $name _]" $master]
    eco_connect $inst $pins
    lappend added $inst
}

# ------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------
# The old input nets are kept to sweep the logic that only they read
set old_nets {}
foreach register $eco_changed_registers {
    lassign $register name pins
    set inst [find_instance $name]
    foreach {pin reference} $pins {
        lappend old_nets [[$inst findITerm $pin] getNet]
    }
    eco_connect $inst $pins
}

# ------------------------------------------------------------
# Dead logic
# ------------------------------------------------------------
# Cells whose outputs reach no load any more are removed, back from the
# changed registers' old inputs
set removed {}
set queue [lmap net $old_nets {$net getName}]
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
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
set removed_file [open $results/removed_cells.txt w]
puts $removed_file [join $removed \n]
close $removed_file
puts "eco: [llength $eco_new_registers] registers and [llength $eco_cells] cone cells added,\
      [llength $eco_changed_registers] registers reconnected, [llength $removed] dead cells removed"

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
# Each new cell starts at the centre of the placed cells that it
# connects to, in rounds, so that cells deep in a cone follow their
# neighbours. Legalizing then moves only the new cells.
remove_fillers
set pending $added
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
legalize_new_cells $added 1

write_db $results/logic.odb
