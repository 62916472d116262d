# ============================================================
# cts.tcl  Clock trees, then setup and hold repair
# ============================================================

source flow/stage.tcl

open_stage stitched.odb -repair

# Clock wires are estimated on M5, where the trees run, in place of the
# platform's average over all layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================
# Engine: one register tree with the SRAMs on it
# ============================================================
# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well apart from their registers. Their clock pins are taken
# off before the tree is built, and each joins the leaf net nearest to it
# of the tree below its own clock net, ungated or gated.
if {$role eq "engine"} {
    set sram_clocks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm $sram_clock_pin]
        lappend sram_clocks $pin [[$pin getNet] getName]
        $pin disconnect
    }

    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter \
        {*}[cts_skew_options $clock_skew_limit]

    # Net at the root of a leaf net, through the tree's buffers, or an
    # empty name where the tree inverts on the way
    proc tree_root {net} {
        set inverted 0
        for {set depth 0} {$depth < 32} {incr depth} {
            set next "NULL"
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    set next [[[$iterm getInst] findITerm A] getNet]
                    set inverted [expr {$inverted ^ [string match INV* $master]}]
                }
            }
            if {$next eq "NULL"} {
                return [expr {$inverted ? "" : [$net getName]}]
            }
            set net $next
        }
        return ""
    }

    # Leaf nets: nets of a tree that reach flop clock pins directly
    set leaves {}
    foreach net [$block getNets] {
        set driver "NULL"
        set leaf   0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
                set leaf 1
            }
        }
        if {$leaf && $driver ne "NULL"} {
            lappend leaves $net $driver [tree_root $net]
        }
    }
    puts "cts: [expr {[llength $leaves] / 3}] leaf nets"

    # Each SRAM gets a buffer of its own beside its clock pin, fed from the
    # net above the nearest leaf buffer, so that it is clocked with that
    # leaf's registers and leaves their edges sharp
    set number 0
    foreach {pin root} $sram_clocks {
        set box   [$pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best     "NULL"
        set distance 0
        foreach {net driver leaf_root} $leaves {
            if {$leaf_root ne $root} continue
            lassign [location $driver] x y
            set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "NULL" || $length < $distance} {
                set best     $driver
                set distance $length
            }
        }
        if {$best eq "NULL"} {
            error "cts: no register leaf below $root for [[$pin getInst] getName]"
        }
        set parent [[[$best getInst] findITerm A] getNet]
        set buffer [new_buffer sram_clock_$number $sram_clock_buffer $pin_x $pin_y]
        [$buffer findITerm A] connect $parent
        $pin connect [[$buffer findITerm Y] getNet]
        puts [format "cts: %s clock beside its pin, fed from %s below %s, leaf driver %.1f um away" \
            [[$pin getInst] getName] [$parent getName] $root [ord::dbu_to_microns $distance]]
        incr number
    }
}

# ============================================================
# Top: trunk along the spine, trees below it
# ============================================================
# The clk port is on the south edge. A root buffer beside it drives a
# buffer in the spine's centre, which drives one buffer above each engine
# column. Each column buffer clocks the two engines of its column and a
# tap buffer, under which the tree builder hangs the top's registers of
# that column. The taps are then delayed until the top's registers are
# clocked with the engines' own registers, whose latency the engine's
# timing view gives.
if {$role eq "top"} {
    set clock_port [$block findBTerm clk]
    set clock_net  [$clock_port getNet]

    set engines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend engines $inst
        }
    }
    set spine_y0 {}
    set spine_y1 {}
    set columns  [dict create]
    foreach engine $engines {
        set box [$engine getBBox]
        dict lappend columns [$box xMin] $engine
        if {[$engine getOrient] eq "R0"} {
            lappend spine_y0 [$box yMax]
        } else {
            lappend spine_y1 [$box yMin]
        }
    }
    set spine_y [expr {([tcl::mathfunc::max {*}$spine_y0] + [tcl::mathfunc::min {*}$spine_y1]) / 2}]

    # Every sink of clk below the port: engines, clock gates and registers
    set sinks {}
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
            $iterm disconnect
        }
    }

    set port_box [$clock_port getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [[$block getCoreArea] yMin]
    set root   [new_buffer clock_trunk_root $clock_root_buffer $port_x $port_y]
    [$root findITerm A] connect $clock_net
    # The spine buffer stands midway between the outer columns, so that
    # its wires to them are of equal length
    set column_x {}
    foreach x [dict keys $columns] {
        set box [[lindex [dict get $columns $x] 0] getBBox]
        lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set spine_x [expr {([tcl::mathfunc::min {*}$column_x] + [tcl::mathfunc::max {*}$column_x]) / 2}]
    set centre [new_buffer clock_trunk_spine $clock_root_buffer $spine_x $spine_y]
    [$centre findITerm A] connect [[$root findITerm Y] getNet]

    # A level may put a buffer midway between the columns of each half
    # between the spine buffer and the columns: four columns on one net
    # from the centre took wires of 210 um each way, which repair then cut
    # with small buffers, and the columns arrived 140 ps later on the
    # routes than here (run 017)
    set column_x [lsort -integer $column_x]
    set column_drivers {}
    if {[info exists trunk_halves] && $trunk_halves} {
        set half_count [expr {[llength $column_x] / 2}]
        foreach half {0 1} {
            set xs [lrange $column_x [expr {$half * $half_count}] [expr {$half * $half_count + $half_count - 1}]]
            set half_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set half_buffer [new_buffer clock_trunk_half_$half $clock_root_buffer $half_x $spine_y]
            [$half_buffer findITerm A] connect [[$centre findITerm Y] getNet]
            foreach x $xs {
                lappend column_drivers $half_buffer
            }
        }
    } else {
        foreach x $column_x {
            lappend column_drivers $centre
        }
    }

    set taps     {}
    set tap_x    {}
    set column_buffers {}
    set index 0
    foreach x [lsort -integer [dict keys $columns]] {
        set column_engines [dict get $columns $x]
        set box [[lindex $column_engines 0] getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        set column [new_buffer clock_trunk_column_$index $clock_root_buffer $middle $spine_y]
        [$column findITerm A] connect [[[lindex $column_drivers $index] findITerm Y] getNet]
        foreach engine $column_engines {
            [$engine findITerm clk] connect [[$column findITerm Y] getNet]
        }
        lappend column_buffers $column
        set tap [new_buffer clock_tap_$index $clock_tap_buffer $middle $spine_y]
        [$tap findITerm A] connect [[$column findITerm Y] getNet]
        lappend taps $tap
        lappend tap_x $middle
        incr index
    }

    # Registers go to the tap of the nearest column. Clock gates stay off
    # the taps' trees until these are built: the tree builder would hang
    # them at the leaves, and their own trees would then come on top of a
    # full tap tree.
    set tap_registers [dict create]
    set gates {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        lassign [location $iterm] x y
        set nearest 0
        for {set index 1} {$index < [llength $tap_x]} {incr index} {
            if {abs([lindex $tap_x $index] - $x) < abs([lindex $tap_x $nearest] - $x)} {
                set nearest $index
            }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $iterm $nearest
            continue
        }
        $iterm connect [[[lindex $taps $nearest] findITerm Y] getNet]
        if {[$inst findITerm SI] ne "NULL"} {
            dict lappend tap_registers $nearest "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }

    # Registers behind each clock gate. The gate moves to the centre of its
    # registers, so that its tree starts among them: placement put it beside
    # its enable logic, and a return path's gate at the north edge was 120 um
    # from its head registers in the spine, 45 ps later than the rest (run 008).
    set gate_registers [dict create]
    foreach {iterm index} $gates {
        set gate [$iterm getInst]
        set sum_x 0
        set sum_y 0
        set count 0
        foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
                dict lappend gate_registers [$gate getName] "[[$load getInst] getName]/[[$load getMTerm] getName]"
                lassign [location $load] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
    detailed_placement

    # The tree builder builds the trees on the taps and the other clocks.
    # The trees behind the clock gates come after, on their own. Built
    # together, each gated tree took the taps' depth, up to five levels for
    # 130 registers, and its gate's enable from a port lost that time (run
    # 008). The gated trees are kept shallow, and their feeders are
    # delayed instead.
    set tree_nets {}
    foreach tap $taps {
        lappend tree_nets [[[$tap findITerm Y] getNet] getName]
    }
    foreach port $other_clock_ports {
        lappend tree_nets [[[$block findBTerm $port] getNet] getName]
    }

    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -clk_nets $tree_nets -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter \
        {*}[cts_skew_options $clock_skew_limit]

    # The tree builder still gave a gated tree two to five levels for the
    # same 130 registers (latency 110 to 203 ps), whatever its options,
    # and each level comes between the gate's clock pin and its registers:
    # gate 3's enable from ret3_ready met its clock-gating check by -1.6 ps
    # (run 010). Each gated tree is built here with two levels: a root
    # buffer beside the gate, and a leaf buffer at the centre of each group
    # of at most clock_cluster_size registers that spans at most
    # clock_cluster_diameter. A group is cut along its longer side, at its
    # widest gap where that is over half the span limit, else in halves:
    # cut in halves alone, groups took in a few far registers, and their
    # clock slew reached 65 ps at TT, over the limit of 60 (run 010).
    set number 0
    foreach {iterm index} $gates {
        set gate  [$iterm getInst]
        set gclk  [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach load [$gclk getITerms] {
            if {[$load isInputSignal]} {
                lappend sinks $load
            }
        }
        lassign [location [$gate findITerm GCLK]] gate_x gate_y
        set root [new_buffer clock_gate_root_$number $clock_root_buffer $gate_x $gate_y]
        [$root findITerm A] connect $gclk
        set groups [split_sinks $sinks $clock_cluster_size [ord::microns_to_dbu $clock_cluster_diameter]]
        set leaf_number 0
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign [location $sink] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set leaf [new_buffer clock_gate_leaf_${number}_$leaf_number $clock_tap_buffer \
                [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
            [$leaf findITerm A] connect [[$root findITerm Y] getNet]
            foreach sink $group {
                $sink disconnect
                $sink connect [[$leaf findITerm Y] getNet]
            }
            incr leaf_number
        }
        puts [format "cts: gate %s, %d registers under %d leaf buffers" [$gate getName] [llength $sinks] [llength $groups]]
        incr number
    }
    detailed_placement
}

# ------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# constraints find once the tree is marked as built
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------
# Top: taps delayed to the engines' latency
# ------------------------------------------------------------
# The engine view gives its internal latency as the clock pin's
# max_clock_tree_path arc. Delay buffers go in front of each tap until
# the mean arrival at the top's registers reaches the arrival at the
# engines' registers.
if {$role eq "top"} {
    set engine_latency [view_latency [lindex $macro_libs 0]]
    puts [format "cts: engine latency %.0f ps by its view" $engine_latency]

    # Each clock gate hangs on a feeder from its column buffer, ahead of
    # the tap and its delays, since its own tree comes on top
    set feeders {}
    set number 0
    foreach {iterm index} $gates {
        set tap    [lindex $taps $index]
        set feeder [new_buffer clock_gate_feeder_$number $clock_tap_buffer {*}[$tap getLocation]]
        [$feeder findITerm A] connect [[[lindex $column_buffers $index] findITerm Y] getNet]
        $iterm connect [[$feeder findITerm Y] getNet]
        lappend feeders $feeder
        incr number
    }
    estimate_parasitics -placement

    # The column buffers are delayed until all engines are clocked
    # together with the latest column
    proc column_arrival {column} {
        return [get_property [get_pins [$column getName]/Y] arrival_max_rise]
    }
    set latest 0.0
    foreach column $column_buffers {
        set latest [expr {max($latest, [column_arrival $column])}]
    }
    set index 0
    foreach column $column_buffers {
        set added 0
        while {[column_arrival $column] < $latest - $clock_delay_step / 2 && $added < $clock_delay_limit} {
            delay_input $column clock_trunk_column_${index}_delay_$added
            estimate_parasitics -placement
            incr added
        }
        puts [format "cts: column %d, %d delay buffers, engines clocked at %.0f ps, latest column at %.0f ps" \
            $index $added [column_arrival $column] $latest]
        incr index
    }

    set index 0
    foreach tap $taps {
        set engine_pins {}
        foreach iterm [[[$tap findITerm A] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend engine_pins [get_pins [[$iterm getInst] getName]/clk]
            }
        }
        set register_pins {}
        foreach name [dict get $tap_registers $index] {
            lappend register_pins [get_pins $name]
        }
        set added 0
        while {1} {
            set target [expr {[mean_arrival $engine_pins] + $engine_latency}]
            set have   [mean_arrival $register_pins]
            if {$have >= $target - $clock_delay_step / 2 || $added >= $clock_delay_limit} break
            delay_input $tap clock_tap_${index}_delay_$added
            estimate_parasitics -placement
            incr added
        }
        puts [format "cts: tap %d, %d delay buffers, top registers at %.0f ps, engine registers at %.0f ps" \
            $index $added $have $target]
        incr index
    }

    # Each clock gate's feeder is delayed until its registers are clocked
    # with the column's ungated registers
    set number 0
    foreach {iterm index} $gates {
        set gate    [$iterm getInst]
        set tap     [lindex $taps $index]
        set feeder  [lindex $feeders $number]

        set gated_pins {}
        foreach name [dict get $gate_registers [$gate getName]] {
            lappend gated_pins [get_pins $name]
        }
        set free_pins {}
        foreach name [dict get $tap_registers $index] {
            lappend free_pins [get_pins $name]
        }
        set added 0
        while {1} {
            set target [mean_arrival $free_pins]
            set have   [mean_arrival $gated_pins]
            if {$have >= $target - $clock_delay_step / 2 || $added >= $clock_delay_limit} break
            delay_input $feeder clock_gate_feeder_${number}_delay_$added
            estimate_parasitics -placement
            incr added
        }
        puts [format "cts: gate %s, %d delay buffers, its registers at %.0f ps, column registers at %.0f ps" \
            [$gate getName] $added $have $target]
        incr number
    }

    # In shift, hclk runs in phase with clk, and its paths into the clk
    # domain are timed. Its tree is delayed the same way, until its
    # registers are clocked with those of clk.
    set clk_pins {}
    dict for {index names} $tap_registers {
        foreach name $names {
            lappend clk_pins [get_pins $name]
        }
    }
    foreach port $phase_clock_ports {
        set port_net  [[$block findBTerm $port] getNet]
        set port_pins [get_pins -of_objects [all_registers -clock $port -edge_triggered] -filter "is_clock == 1"]
        set loads {}
        foreach iterm [$port_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set added 0
        set net $port_net
        while {1} {
            set target [mean_arrival $clk_pins]
            set have   [mean_arrival $port_pins]
            if {$have >= $target - $clock_delay_step / 2 || $added >= $clock_phase_delay_limit} break
            lassign [location [lindex $loads 0]] x y
            set delay [new_buffer ${port}_phase_delay_$added $clock_delay_buffer $x $y]
            [$delay findITerm A] connect $net
            set net [[$delay findITerm Y] getNet]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
            incr added
            estimate_parasitics -placement
        }
        puts [format "cts: %s, %d delay buffers, its registers at %.0f ps, clk registers at %.0f ps" \
            $port $added $have $target]
    }
}

# ------------------------------------------------------------
# Repair on the tree
# ------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
report_clock_skew
coupled_signal_rc -placement
repair_timing -setup -skip_pin_swap
detailed_placement

nominal_signal_rc -placement
estimate_parasitics -placement
repair_hold $hold_margin
detailed_placement
check_placement -verbose

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $repair_corners {
    puts "cts: corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}

write_db $results/cts.odb
