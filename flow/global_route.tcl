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
# Top: trunk balanced on the routes
# ------------------------------------------------------------
# The tree stage balances the trunk on estimated wires, which took the
# outer columns' 170 um legs on M6 for 76 ps slower than they routed
# (run 008). On the global routes each column buffer, tap and clock gate
# feeder gets or loses delay buffers, one step at a time, until the
# engines, the top's registers and the gated registers are clocked
# together as the tree stage intended.
if {$design eq "wdc_top"} {
    set block [ord::get_db_block]
    estimate_parasitics -global_routing

    # Register clock pins below a clock net, through buffers, not through gates
    proc registers_below {net} {
        set pins {}
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[$inst findITerm SI] ne "NULL"} {
                    lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                } elseif {[regexp {^BUF} $master]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        return $pins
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
    # buffer that drives it, which takes that buffer's delay off its branch
    proc hoist_input {buffer} {
        set input [$buffer findITerm A]
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {[$driver getName] in {clock_trunk_root clock_trunk_spine}} {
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
    # that a delay buffer slower than the step does not make it swing.
    set ::balance_direction [dict create]
    proc balance_step {kind arrivals} {
        set changes 0
        global_route -start_incremental
        foreach {buffer have target} $arrivals {
            set gap [expr {$have - $target}]
            set delays [llength [delay_chain $buffer]]
            set name [$buffer getName]
            set last [expr {[dict exists $::balance_direction $name] ? [dict get $::balance_direction $name] : 0}]
            set early_by [expr {($last < 0 ? 1.5 : 0.5) * $::clock_delay_step}]
            set late_by  [expr {($last > 0 ? 1.5 : 0.5) * $::clock_delay_step}]
            if {$gap < -$early_by && $delays < $::clock_delay_limit} {
                delay_input $buffer ${name}_delay_$delays
                dict set ::balance_direction $name 1
                incr changes
            } elseif {$gap > $late_by && $delays > 0} {
                remove_delay $buffer
                dict set ::balance_direction $name -1
                incr changes
            } elseif {$gap > $late_by && [hoist_input $buffer]} {
                dict set ::balance_direction $name -1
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
        if {![balance_step tree $steps]} break
    }
}

# ------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -skip_pin_swap
repair_hold $route_hold_margin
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
