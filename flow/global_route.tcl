# ============================================================
# global_route.tcl  Global routing and repair on its wires
# ============================================================

source flow/stage.tcl

open_stage cts.odb -repair -tree

# A level may route the nets of the trunk, taps, clock gate feeders and
# gated-tree roots that the tree stage builds as clock nets: on the
# clock layers, and out of the repair's reach. Left as signal nets on the
# 2.0 top, the feeder of cluster 2's gate and its root's net to four
# leaves detoured through the channel of the clk trunk, took slew buffers
# from the repair, and clocked the gated registers 150 ps after the
# column's registers (run 021).
if {[info exists own_clock_nets] && $own_clock_nets} {
    set typed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^clock_(trunk|tap|gate_root|gate_feeder)_.*_clk$} [$net getName]] && [$net getSigType] ne "CLOCK"} {
            $net setSigType CLOCK
            incr typed
        }
    }
    puts "global_route: $typed nets of the own clock buffers routed as clock nets"
}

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
# Top: trunk balanced on the routes
# ------------------------------------------------------------
# The tree stage balances the trunk on estimated wires, which took the
# outer columns' 170 um legs on M6 for 76 ps slower than they routed
# (run 008). On the global routes each column buffer, tap and clock gate
# feeder gets or loses delay buffers, one step at a time, until the
# engines, the top's registers and the gated registers are clocked
# together as the tree stage intended.
if {$role eq "top"} {
    set block [ord::get_db_block]
    estimate_parasitics -global_routing

    # Register clock pins below a clock net, through buffers, not through
    # gates, and the buffers there whose own net reaches registers; with
    # stop_at_leaves the walk ends at those buffers
    proc clock_fanout {net stop_at_leaves} {
        set pins   {}
        set leaves {}
        set nets   [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst findITerm SI] ne "NULL"} {
                    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    set leaf 0
                    foreach load [$output getITerms] {
                        if {[$load isInputSignal] && [[$load getInst] findITerm SI] ne "NULL"} {
                            set leaf 1
                        }
                    }
                    if {$leaf && $stop_at_leaves} {
                        lappend leaves $inst
                    } else {
                        lappend nets $output
                    }
                }
            }
        }
        return [list $pins $leaves]
    }

    proc registers_below {net} {
        return [lindex [clock_fanout $net 0] 0]
    }

    # Column buffer that a tap or feeder hangs on, through its delays
    proc column_of {buffer} {
        set net [[$buffer findITerm A] getNet]
        for {set depth 0} {$depth < 32} {incr depth} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {[string match clock_trunk_column_* [$driver getName]] && ![string match *_delay_* [$driver getName]]} {
                return $driver
            }
            set net [[$driver findITerm A] getNet]
        }
        error "global_route: [$buffer getName] hangs on no column buffer"
    }

    # A late buffer without delays moves up the trunk, to the input of the
    # buffer that drives it, which takes that buffer's delay off its branch.
    # Only a column buffer or its delays may be passed: a gated leaf stays
    # on its tree's root.
    proc hoist_input {buffer} {
        set input [$buffer findITerm A]
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {![string match clock_trunk_column_* [$driver getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        $input disconnect
        $input connect $net
        puts "global_route: [$buffer getName] moved up to the input of [$driver getName]"
        return 1
    }

    # One step on each buffer that is off its target by more than half a
    # step: a delay buffer more where it is early, one less where it is
    # late. A buffer turns back only for a gap of one and a half steps, so
    # that a delay buffer slower than the step does not make it swing. A
    # level that balances its gated leaves turns back for a gap over half
    # of what the last step moved the buffer, as measured: a delay buffer
    # moves a branch by 31 to 35 ps on these wires, and the fixed band left
    # gated trees up to 30 ps off (run 014).
    set ::balance_direction [dict create]
    set ::balance_before    [dict create]
    set ::measured_band     [expr {[info exists ::gated_leaf_balance] && $::gated_leaf_balance}]
    proc balance_step {kind arrivals} {
        set changes 0
        global_route -start_incremental
        foreach {buffer have target} $arrivals {
            set gap [expr {$have - $target}]
            set delays [llength [delay_chain $buffer]]
            set name [$buffer getName]
            set last [expr {[dict exists $::balance_direction $name] ? [dict get $::balance_direction $name] : 0}]
            if {$::measured_band} {
                set moved [expr {$last != 0 ? abs($gap - [dict get $::balance_before $name]) : 0.0}]
                set band  [expr {max(0.5 * $moved, 0.5 * $::clock_delay_step)}]
            } else {
                set band  [expr {1.5 * $::clock_delay_step}]
            }
            set early_by [expr {$last < 0 ? $band : 0.5 * $::clock_delay_step}]
            set late_by  [expr {$last > 0 ? $band : 0.5 * $::clock_delay_step}]
            set direction 0
            if {$gap < -$early_by && $delays < $::clock_delay_limit} {
                delay_input $buffer ${name}_delay_$delays
                set direction 1
            } elseif {$gap > $late_by && $delays > 0} {
                remove_delay $buffer
                set direction -1
            } elseif {$gap > $late_by && [hoist_input $buffer]} {
                set direction -1
            }
            if {$direction != 0} {
                dict set ::balance_direction $name $direction
                dict set ::balance_before $name $gap
                incr changes
            }
            puts [format "global_route: %s %s at %.0f ps, target %.0f ps, %d delay buffers" \
                $kind [$buffer getName] $have $target $delays]
        }
        detailed_placement
        global_route -end_incremental {*}$::congestion_option
        estimate_parasitics -global_routing
        return $changes
    }

    # Leaf buffers below a net, through buffers: those whose own net
    # reaches registers
    proc leaf_buffers {net} {
        return [lindex [clock_fanout $net 1] 1]
    }

    # The size of a buffer that clocks its registers nearest a target
    proc nearest_size {buffer pins target} {
        set best     [$buffer getMaster]
        set best_gap [expr {abs([mean_arrival $pins] - $target)}]
        foreach name $::clock_trim_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $name]
            set gap [expr {abs([mean_arrival $pins] - $target)}]
            if {$gap < $best_gap} {
                set best     [$buffer getMaster]
                set best_gap $gap
            }
        }
        $buffer swapMaster $best
    }

    set columns {}
    set taps    {}
    set feeders {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match *_delay_* $name]} continue
        if {[string match clock_trunk_column_* $name]} { lappend columns $inst }
        if {[string match clock_tap_* $name]}          { lappend taps $inst }
        if {[string match clock_gate_feeder_* $name]}  { lappend feeders $inst }
    }
    set engine_latency [view_latency [lindex $macro_libs 0]]

    # Column of each tap and feeder, before any of them moves
    foreach buffer [concat $taps $feeders] {
        dict set column_name [$buffer getName] [[column_of $buffer] getName]
    }

    # Engines of each column clocked with the latest column
    for {set round 0} {$round < $clock_delay_limit} {incr round} {
        set arrivals {}
        set latest 0.0
        foreach column $columns {
            set pins {}
            foreach iterm [[[$column findITerm Y] getNet] getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    lappend pins [get_pins [[$iterm getInst] getName]/clk]
                }
            }
            dict set engine_pins [$column getName] $pins
            lappend arrivals $column [mean_arrival $pins]
        }
        set fastest [tcl::mathfunc::min {*}[lmap {column have} $arrivals {set have}]]
        set target  [tcl::mathfunc::max {*}[lmap {column have} $arrivals {
            expr {[llength [delay_chain $column]] ? $fastest : $have}
        }]]
        set steps {}
        foreach {column have} $arrivals {
            lappend steps $column $have $target
        }
        if {![balance_step column $steps]} break
    }

    # The top's registers of each column with its engines' registers, and
    # the gated registers with their column's registers
    proc balance_trees {} {
        global taps feeders column_name engine_pins column_registers engine_latency clock_delay_limit
        for {set round 0} {$round < $clock_delay_limit} {incr round} {
            set steps {}
            foreach tap $taps {
                set column [dict get $column_name [$tap getName]]
                set target [expr {[mean_arrival [dict get $engine_pins $column]] + $engine_latency}]
                set tap_pins [registers_below [[$tap findITerm Y] getNet]]
                dict set column_registers $column $tap_pins
                lappend steps $tap [mean_arrival $tap_pins] $target
            }
            foreach feeder $feeders {
                set column [dict get $column_name [$feeder getName]]
                set gate_pins {}
                foreach iterm [[[$feeder findITerm Y] getNet] getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend gate_pins {*}[registers_below [[[$iterm getInst] findITerm GCLK] getNet]]
                    }
                }
                lappend steps $feeder [mean_arrival $gate_pins] [mean_arrival [dict get $column_registers $column]]
            }

            # A level that balances its gated leaves clocks each leaf of a
            # gated tree with the tree's latest leaf that has no delay buffers,
            # but never later than the column's registers. The root's net of a
            # return path reaches both the spine and the north strip, and its
            # leaves spread by up to 39 ps (run 014). One leaf that read 190 ps
            # late on the incremental routes gave every other leaf of its tree
            # six delay buffers, and read on time once routed again, so that
            # the tree's registers spread by 200 ps (run 029). The feeder above
            # still sets the tree's mean.
            if {$::measured_band} {
                foreach feeder $feeders {
                    set column_target [mean_arrival [dict get $column_registers [dict get $column_name [$feeder getName]]]]
                    foreach iterm [[[$feeder findITerm Y] getNet] getITerms] {
                        if {![$iterm isInputSignal]} continue
                        set leaf_arrivals {}
                        set latest 0.0
                        foreach leaf [leaf_buffers [[[$iterm getInst] findITerm GCLK] getNet]] {
                            set have [mean_arrival [registers_below [[$leaf findITerm Y] getNet]]]
                            lappend leaf_arrivals $leaf $have
                            if {![llength [delay_chain $leaf]]} {
                                set latest [expr {max($latest, $have)}]
                            }
                        }
                        set latest [expr {min($latest, $column_target)}]
                        foreach {leaf have} $leaf_arrivals {
                            lappend steps $leaf $have $latest
                        }
                    }
                }
            }
            if {![balance_step tree $steps]} break
        }
    }
    balance_trees

    # Then each gated leaf takes the size that clocks its registers nearest
    # the column's registers, which moves it by about -13 to +14 ps, against
    # 31 to 35 ps for a delay buffer
    if {$::measured_band} {
        for {set round 0} {$round < 2} {incr round} {
            global_route -start_incremental
            foreach feeder $feeders {
                set target [mean_arrival [dict get $column_registers [dict get $column_name [$feeder getName]]]]
                set gate_pins {}
                foreach iterm [[[$feeder findITerm Y] getNet] getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set gated [[[$iterm getInst] findITerm GCLK] getNet]
                    foreach leaf [leaf_buffers $gated] {
                        nearest_size $leaf [registers_below [[$leaf findITerm Y] getNet]] $target
                    }
                    lappend gate_pins {*}[registers_below $gated]
                }
                set arrivals [lmap pin $gate_pins {get_property $pin arrival_max_rise}]
                puts [format "global_route: leaves under %s sized, gated registers at %.0f to %.0f ps, mean %.0f ps, target %.0f ps" \
                    [$feeder getName] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
                    [mean_arrival $gate_pins] $target]
            }
            detailed_placement
            global_route -end_incremental {*}$congestion_option
            estimate_parasitics -global_routing
        }

        # The sizes change the leaves' loads and the routes around them, so
        # the trees are balanced once more on the routes that they leave
        balance_trees
    }
}

# ------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

coupled_signal_rc -global_routing
repair_design_with_length_rule
repair_timing -setup -skip_pin_swap
nominal_signal_rc -global_routing
repair_hold $route_hold_margin
detailed_placement

# ------------------------------------------------------------
# Spacing for the nets that couple most
# ------------------------------------------------------------
# A level may route the nets from some registers to the next registers or
# macros, through the buffers and inverters between, at a spacing of its
# own: the crosstalk bound doubles the coupling capacitance for setup, and
# on the 1.x top the read-data broadcast then missed by 140 ps (run 012).
if {[info exists spaced_from]} {
    create_ndr -name coupled_bus -spacing $spaced_spacing
    set spaced 0
    set nets {}
    foreach pattern $spaced_from {
        foreach pin [get_pins -of_objects [get_cells $pattern] -filter "direction == output"] {
            lappend nets [[sta::sta_to_db_pin $pin] getNet]
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        assign_ndr -ndr coupled_bus -net [$net getName]
        incr spaced
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    puts "global_route: $spaced nets from [join $spaced_from {, }] spaced at $spaced_spacing"
}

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
