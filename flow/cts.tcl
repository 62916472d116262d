# ============================================================
# cts.tcl  Clock trees, then setup and hold repair
# ============================================================

set design  $::env(DESIGN)
set results $::env(RESULTS)

source flow/libraries.tcl
source flow/$design.cfg.tcl
set_thread_count $::env(THREADS)

read_db $results/stitched.odb
read_corner_libraries $repair_corners
read_sdc constraints/$design.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, where the trees run, in place of the
# platform's average over all layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set db    [ord::get_db]

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {name master x y} {
    set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_clk]
    [$buffer findITerm Y] connect $net
    return $buffer
}

# ============================================================
# Engine: one register tree with the SRAMs on it
# ============================================================
# The tree builder would put the SRAMs on a macro tree of their own, which
# clocks them well apart from their registers. Their clock pins are taken
# off before the tree is built and each joins the leaf net of the register
# tree nearest to it.
if {$design eq "wdc_engine"} {
    set sram_clocks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm $sram_clock_pin]
        lappend sram_clocks $pin [$pin getNet]
        $pin disconnect
    }

    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter \
        {*}[cts_skew_options $clock_skew_limit]

    # Leaf nets: nets of the ungated tree that reach flop clock pins directly
    proc ungated {net} {
        set inverted 0
        for {set depth 0} {$depth < 32} {incr depth} {
            if {[llength [$net getBTerms]]} {
                return [expr {!$inverted}]
            }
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
                return 0
            }
            set net $next
        }
        return 0
    }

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
        if {$leaf && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [ungated $net]} {
            lappend leaves $net $driver
        }
    }
    puts "cts: [expr {[llength $leaves] / 2}] leaf nets on the ungated tree"

    foreach {pin root} $sram_clocks {
        lassign [location $pin] pin_x pin_y
        set best     "NULL"
        set distance 0
        foreach {net driver} $leaves {
            lassign [location $driver] x y
            set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "NULL" || $length < $distance} {
                set best     $net
                set distance $length
            }
        }
        if {$best eq "NULL"} {
            error "cts: no register leaf for [[$pin getInst] getName]"
        }
        $pin connect $best
        puts [format "cts: %s clock on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] [ord::dbu_to_microns $distance]]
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
if {$design eq "wdc_top"} {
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
    set centre [new_buffer clock_trunk_spine $clock_root_buffer $port_x $spine_y]
    [$centre findITerm A] connect [[$root findITerm Y] getNet]

    set taps     {}
    set tap_x    {}
    set index 0
    foreach x [lsort -integer [dict keys $columns]] {
        set column_engines [dict get $columns $x]
        set box [[lindex $column_engines 0] getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        set column [new_buffer clock_trunk_column_$index $clock_root_buffer $middle $spine_y]
        [$column findITerm A] connect [[$centre findITerm Y] getNet]
        foreach engine $column_engines {
            [$engine findITerm clk] connect [[$column findITerm Y] getNet]
        }
        set tap [new_buffer clock_tap_$index $clock_tap_buffer $middle $spine_y]
        [$tap findITerm A] connect [[$column findITerm Y] getNet]
        lappend taps $tap
        lappend tap_x $middle
        incr index
    }

    # Registers and clock gates go to the tap of the nearest column
    set tap_registers [dict create]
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
        $iterm connect [[[lindex $taps $nearest] findITerm Y] getNet]
        if {[$inst findITerm SI] ne "NULL"} {
            dict lappend tap_registers $nearest "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }

    # Trees on the taps, the nets behind the clock gates and the other clocks
    set tree_nets {}
    foreach tap $taps {
        set net [[$tap findITerm Y] getNet]
        lappend tree_nets [$net getName]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
            }
        }
    }
    foreach port $other_clock_ports {
        lappend tree_nets [[[$block findBTerm $port] getNet] getName]
    }

    clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
        -clk_nets $tree_nets -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
        -sink_clustering_max_diameter $clock_cluster_diameter \
        {*}[cts_skew_options $clock_skew_limit]
}

# ------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which the
# constraints find once the tree is marked as built
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------
# Top: taps delayed to the engines' latency
# ------------------------------------------------------------
# The engine view gives its internal latency as the clock pin's
# max_clock_tree_path arc. Delay buffers go in front of each tap until
# the mean arrival at the top's registers reaches the arrival at the
# engines' registers.
if {$design eq "wdc_top"} {
    set view [open [lindex $macro_libs 0]]
    set text [read $view]
    close $view
    # Midway between the early and late latency at the sharpest input slew
    set latency {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $kind]
        if {![regexp $pattern $text -> value]} {
            error "cts: the engine view gives no $kind clock tree latency"
        }
        lappend latency $value
    }
    regexp {time_unit : "1(p|n)s"} $text -> unit
    set engine_latency [expr {[tcl::mathop::+ {*}$latency] / 2.0 * ($unit eq "n" ? 1000.0 : 1.0)}]
    puts [format "cts: engine latency %.0f ps by its view" $engine_latency]

    proc mean_arrival {pins} {
        if {![llength $pins]} {
            error "cts: no clock pins to balance"
        }
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        return [expr {$sum / [llength $pins]}]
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
            set input [$tap findITerm A]
            set net   [$input getNet]
            set delay [new_buffer clock_tap_${index}_delay_$added $clock_delay_buffer {*}[$tap getLocation]]
            $input disconnect
            [$delay findITerm A] connect $net
            $input connect [[$delay findITerm Y] getNet]
            incr added
            estimate_parasitics -placement
        }
        puts [format "cts: tap %d, %d delay buffers, top registers at %.0f ps, engine registers at %.0f ps" \
            $index $added $have $target]
        incr index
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
repair_timing -setup -skip_pin_swap
detailed_placement

estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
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
