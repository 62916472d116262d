# ============================================================
# place.tcl  Timing-driven placement of one level
# ============================================================

source flow/stage.tcl

open_stage scan.odb

set block [ord::get_db_block]

# ------------------------------------------------------------
# Checks before placement
# ------------------------------------------------------------
# Every endpoint is timed in the mode that the flow closes, but for the
# outputs that a macro pin drives which the level's settings list as
# waiting for the scan chains
proc waits_for_chains {endpoint} {
    set bterm [$::block findBTerm $endpoint]
    if {$bterm eq "NULL"} {
        return 0
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} continue
        foreach pattern $::unstitched_pins {
            if {[string match $pattern [[$iterm getMTerm] getName]]} {
                return 1
            }
        }
    }
    return 0
}

check_setup -verbose -unconstrained_endpoints > $results/unconstrained.rpt
set unconstrained {}
set waiting 0
set report [open $results/unconstrained.rpt]
foreach line [split [read $report] \n] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
    if {[waits_for_chains $endpoint]} {
        incr waiting
    } else {
        lappend unconstrained $endpoint
    }
}
close $report
if {[llength $unconstrained]} {
    error "place: [llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}
puts "place: $waiting unconstrained scan outputs wait for the engine chains"

# Every macro is fixed inside the core, in an orientation that keeps it
# upright, and overlaps no other macro
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        error "place: macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "place: macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        error "place: macro [$inst getName] is turned to [$inst getOrient]"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            error "place: macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ------------------------------------------------------------
# Port registers into the interface band
# ------------------------------------------------------------
# A port register takes an input port at D or drives an output port from
# QN, directly or through up to six buffers and inverters, as the
# floorplan check counts them (timing-driven placement strings up to five
# inverters on some output paths). Those that global
# placement left below the band are moved to the middle of its depth,
# so that legalization beside the macros' keep-outs leaves them inside.
proc port_registers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && [[$iterm getMTerm] getName] in {D QN}} {
            lappend found $inst
        } elseif {$depth > 0 && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {$other_net ne "NULL" && $other_net ne $net && ![$other_net isSpecial]} {
                    lappend found {*}[port_registers $other_net [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# Repair adds and removes buffers between a port and its register, so the
# registers are moved again after the repairs (run 009: setup repair left
# two 84 um below the band).
proc move_port_registers {} {
    set core    [$::block getCoreArea]
    set band_y0 [expr {[$core yMax] - [ord::microns_to_dbu $::interface_band]}]
    set registers {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} continue
        lappend registers {*}[port_registers [$bterm getNet] 6]
    }
    set registers [lsort -unique $registers]
    set moved 0
    foreach inst $registers {
        lassign [$inst getLocation] x y
        if {$y < $band_y0} {
            $inst setLocation $x [expr {$band_y0 + [ord::microns_to_dbu [expr {$::interface_band / 2}]]}]
            incr moved
        }
    }
    puts "place: [llength $registers] port registers, $moved moved into the interface band"
}

if {[info exists interface_band]} {
    move_port_registers
}

# ------------------------------------------------------------
# Registers at the centre of the macro pins they drive
# ------------------------------------------------------------
# A level may name registers that stand at the centre of the macro pins
# and output ports their outputs reach, through buffers and inverters, or
# failing those, of the input ports that reach their D. Global placement
# put the 2.0 top's east read-data register among the west one's, pulled
# by its one source on the south edge against its four engines (run 017).
proc macro_loads {net depth} {
    set pins {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend pins $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend pins $iterm
        } elseif {$depth > 0 && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            lappend pins {*}[macro_loads [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        }
    }
    return $pins
}

# Input ports that reach an input pin through up to depth gates
proc port_sources {input depth} {
    set net [$input getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found $bterm
        }
    }
    if {$depth > 0} {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isOutputSignal] || [$master isSequential] || [$master isBlock]} continue
            foreach other [[$iterm getInst] getITerms] {
                if {[$other isInputSignal]} {
                    lappend found {*}[port_sources $other [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

proc move_anchored_registers {} {
    set moved 0
    set moved_inputs 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set anchored 0
        foreach pattern $::anchored_registers {
            if {[string match $pattern $name]} {
                set anchored 1
            }
        }
        if {!$anchored} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pins {*}[macro_loads [$iterm getNet] 6]
            }
        }
        if {![llength $pins]} {
            set pins [port_sources [$inst findITerm D] 8]
        }
        if {![llength $pins]} {
            error "place: register $name reaches no macro pin or port"
        }
        set x 0.0
        set y 0.0
        foreach iterm $pins {
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set x [expr {int($x / [llength $pins])}]
        set y [expr {int($y / [llength $pins])}]
        $inst setLocation $x $y
        incr moved

        # A level may bring the gate that feeds the register's D, with the
        # buffers between, to the register. Global placement left the 2.0
        # top's read-data hold muxes up to 150 um from their registers, on
        # the way to the skid buffer (run 024).
        if {[info exists ::anchored_inputs] && $::anchored_inputs} {
            incr moved_inputs [move_input_gate [$inst findITerm D] $x $y]
        }
    }
    puts "place: $moved registers moved to the centre of the macro pins they drive, $moved_inputs cells feeding them"
}

# The gate that drives an input pin, and the buffers and inverters between,
# moved to a point
proc move_input_gate {input x y} {
    set moved 0
    while {$input ne "NULL" && [set net [$input getNet]] ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} break
        $driver setLocation $x $y
        incr moved
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
        set input [$driver findITerm A]
    }
    return $moved
}

if {[info exists anchored_registers]} {
    move_anchored_registers
}

# A level may bring some clock gates to the centre of the registers that
# they clock, and their enable logic to the gate. On the 2.1 top global
# placement left each return path's head gate beside its port, 120 um
# from its registers in the spine, and its enable logic in the spine:
# the enable missed setup by 83 ps (run 025). With the gate and its enable
# beside the port, the gated registers were clocked 104 ps late.
if {[info exists anchored_gates]} {
    set moved 0
    foreach inst [$block getInsts] {
        foreach pattern $anchored_gates {
            if {![string match $pattern [$inst getName]]} continue
            set x 0.0
            set y 0.0
            set count 0
            foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [[$iterm getInst] getLocation] register_x register_y
                set x [expr {$x + $register_x}]
                set y [expr {$y + $register_y}]
                incr count
            }
            if {!$count} {
                error "place: clock gate [$inst getName] clocks no register"
            }
            set x [expr {int($x / $count)}]
            set y [expr {int($y / $count)}]
            $inst setLocation $x $y
            incr moved [move_input_gate [$inst findITerm ENA] $x $y]
        }
    }
    puts "place: clock gates moved to their registers, with $moved cells of their enables"
}

coupled_signal_rc -placement
estimate_parasitics -placement
repair_design_with_length_rule

detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement

# Hold is repaired on ideal clocks here, mostly at input ports and SRAM
# inputs, and again after the clock tree
nominal_signal_rc -placement
estimate_parasitics -placement
repair_timing -hold
if {[info exists interface_band]} {
    move_port_registers
}
detailed_placement
check_placement -verbose

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} > $results/placed_setup.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $results/placed_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/placed_limits.rpt

# Utilization: standard cells over the core less the macros
set cell_area  0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE"} {
            incr cell_count
            if {[string match *_SL [$master getName]]} {
                incr slvt_count
            }
        }
    }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "place: utilization %.1f%% (cells %.1f um2, core %.1f um2, macros %.1f um2)" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cell_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]

write_db  $results/placed.odb
write_def $results/placed.def
write_verilog $results/placed.v
