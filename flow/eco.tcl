# ============================================================
# eco.tcl  Repairs on the extracted routed layout
# ============================================================

source flow/stage.tcl

read_db $results/routed.odb
layout_tool_settings
read_corner_libraries $repair_corners
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks as it is read, so the extracted wires come first, as
# in sign-off. Picked on wires not yet extracted, the register stood 18 ps
# later at SS than sign-off's, and an input's hold in shift that met 15 ps
# of margin here read -1.7 ps in sign-off (run 010).
extract

# Every mode is timed here, func in the corners' own scenes and the others
# in scenes of their own. The earlier stages close func alone, so that
# shift, where clk and hclk run in phase, meets its hold only here.
set ::SIGNOFF_MODE func
read_sdc -mode func $sdc_file
set ::timing_scenes $repair_corners
foreach mode {shift capture mbist} {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $sdc_file
    foreach corner $repair_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat [cell_libraries $corner] [macro_libraries $corner]]
        lappend ::timing_scenes ${mode}_$corner
    }
}

# A level may time a corner twice, as extracted and with the coupling
# scaled as the crosstalk bound scales it, in every mode. Timed with the
# coupling removed only, the 2.1 top's crossings met +6.3 ps of hold in
# shift and -44.1 ps as extracted (run 025). Twin scenes at SS with the
# coupling doubled let the hold repair on a scan input pad for hold at
# x0.0 until its setup at x2.0 missed by 253 ps (run 025), so setup at
# the bound's coupling is repaired once before the rounds instead.
if {[info exists eco_bound_coupling]} {
    foreach {corner factor} $eco_bound_coupling {
        foreach mode {func shift capture mbist} {
            define_scene ${mode}_${corner}_bound -mode $mode -liberty [concat [cell_libraries $corner] [macro_libraries $corner]]
            lappend ::timing_scenes ${mode}_${corner}_bound
        }
    }
}

source $platform/setRC.tcl
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_cells]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Clock pins of the standard-cell registers of one clock
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock == 1"] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![[$inst getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

extract
report_worst_slack -min
report_tns -min

# ------------------------------------------------------------
# Delay chains cut on the extraction
# ------------------------------------------------------------
# Cuts a chain of delay buffers, nearest the source first, at the stage
# that brings the registers behind it closest to their target, gap being
# how late they are now. Returns the stages kept and the gap expected.
proc cut_delay_chain {chain gap} {
    set last   [lindex $chain end]
    set end_at [get_property [get_pins [$last getName]/Y] arrival_max_rise]
    set best   [llength $chain]
    set best_gap $gap
    for {set stage 0} {$stage < [llength $chain]} {incr stage} {
        if {$stage == 0} {
            set at [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]
        } else {
            set at [get_property [get_pins [[lindex $chain [expr {$stage - 1}]] getName]/Y] arrival_max_rise]
        }
        set new_gap [expr {$gap - ($end_at - $at)}]
        if {abs($new_gap) < abs($best_gap)} {
            set best $stage
            set best_gap $new_gap
        }
    }
    if {$best < [llength $chain]} {
        set loads {}
        foreach iterm [[[$last findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
                $iterm disconnect
            }
        }
        set net [[[lindex $chain $best] findITerm A] getNet]
        foreach inst [lrange $chain $best end] {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        }
        foreach iterm $loads {
            $iterm connect $net
        }
    }
    return [list $best $best_gap]
}

# Phase of the clocks that run with clk in shift. The clock tree stage
# delays these trees by estimated wires, which make clk's tree slower than
# it routes. The chain of delay buffers is cut short at the stage that
# brings the registers closest to clk's.
if {[info exists phase_clock_ports] && [llength $phase_clock_ports]} {
    remove_fillers
    set before [net_connections]
    global_route -start_incremental
    set clk_pins [register_clock_pins clk]
    foreach port $phase_clock_ports {
        set chain {}
        for {set index 0} {[set inst [$block findInst ${port}_phase_delay_$index]] ne "NULL"} {incr index} {
            lappend chain $inst
        }
        set port_pins [register_clock_pins $port]
        set gap [expr {[mean_arrival $port_pins] - [mean_arrival $clk_pins]}]
        if {![llength $chain]} {
            puts [format "eco: %s has no delay buffers, its registers %.0f ps from clk's" $port $gap]
            continue
        }
        lassign [cut_delay_chain $chain $gap] best best_gap
        puts [format "eco: %s, %d of %d delay buffers kept, its registers %.0f ps from clk's, %.0f ps expected" \
            $port $best [llength $chain] $gap $best_gap]
    }
    detailed_placement
    filler_placement $filler_cells
    global_connect
    route_changes $before
    extract
}

# A level may cut the delay chains in front of its gated leaves on the
# extraction. Global route read the far leaves of cluster 2's gated tree
# up to 190 ps late, so the near leaves took three delay buffers each;
# routed and extracted, those leaves' registers stood 80 to 100 ps after
# the far ones, and 64 ps from the port registers' mean in sign-off
# (run 029). Each chain is cut at the stage that brings its registers
# closest to the mean of the top's registers on clk.
if {[info exists eco_gated_leaf_cut] && $eco_gated_leaf_cut} {
    remove_fillers
    set before [net_connections]
    global_route -start_incremental
    set target [mean_arrival [register_clock_pins clk]]
    set leaves {}
    foreach inst [$block getInsts] {
        if {[regexp {^clock_gate_leaf_[0-9]+_[0-9]+$} [$inst getName]]} {
            lappend leaves $inst
        }
    }
    foreach inst $leaves {
        set chain {}
        for {set index 0} {[set delay [$block findInst [$inst getName]_delay_$index]] ne "NULL"} {incr index} {
            lappend chain $delay
        }
        if {![llength $chain]} continue
        set pins {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            set pin [get_pins -quiet [[$iterm getInst] getName]/CLK]
            if {[$iterm isInputSignal] && $pin ne ""} {
                lappend pins $pin
            }
        }
        set gap [expr {[mean_arrival $pins] - $target}]
        lassign [cut_delay_chain $chain $gap] best best_gap
        puts [format "eco: %s, %d of %d delay buffers kept, its registers %.0f ps from the top's mean, %.0f ps expected" \
            [$inst getName] $best [llength $chain] $gap $best_gap]
    }
    detailed_placement
    filler_placement $filler_cells
    global_connect
    route_changes $before
    extract
}

# ------------------------------------------------------------
# Late port registers moved to an earlier leaf
# ------------------------------------------------------------
# Midway between the early and late arrival of a rising edge of the clock
# at each register clock pin, at one scene, as sign-off's port skew reads
# it, by the register's name in the database
proc clock_arrivals {clock pins scene} {
    set arrivals [dict create]
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "eco: no rising $clock arrival at [get_full_name $pin]: $text"
        }
        dict set arrivals [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [expr {($early + $late) / 2}]
    }
    return $arrivals
}

# Standard cells with a clock pin that the ports reach, or that reach the
# ports, through combinational cells only
proc port_register_names {ports} {
    set registers [dict create]
    set seen [dict create]
    set queue {}
    foreach port $ports {
        set bterm [$::block findBTerm $port]
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            lappend queue [list [expr {[$bterm getIoType] eq "INPUT"}] $net]
        }
    }
    # Forward from an input over each net's loads, back from an output over
    # each net's driver
    while {[llength $queue]} {
        lassign [lindex $queue end] forward net
        set queue [lrange $queue 0 end-1]
        if {[dict exists $seen $forward,[$net getId]]} continue
        dict set seen $forward,[$net getId] 1
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master findMTerm CLK] ne "NULL"} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach next [$inst getITerms] {
                if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
                    lappend queue [list $forward [$next getNet]]
                }
            }
        }
    }
    return [dict keys $registers]
}

# Driver instance of a net, or NULL for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Whether a clock net is reached from the clock port through buffers alone
proc ungated_clock_net {net port} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getBTerms] ne "" && [lsearch -exact [lmap b [$net getBTerms] {$b getName}] $port] >= 0} { return 1 }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        if {![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

# Moves each port register of the clock whose arrival lies more than aim
# after the mean of the clock's registers to the ungated clock net within
# radius (um) whose registers stand latest within target of the mean, so
# that its port paths lose no more slack than the skew asks
proc move_late_port_registers {clock ports aim target radius scene} {
    set pins [register_clock_pins $clock]
    set arrivals [clock_arrivals $clock $pins $scene]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set dbu [$::block getDbUnitsPerMicron]
    # Ungated clock nets with their registers' mean arrival
    set nets [dict create]
    dict for {name time} $arrivals {
        set net [[[$::block findInst $name] findITerm CLK] getNet]
        dict lappend nets [$net getName] $time
    }
    set leaves {}
    dict for {name times} $nets {
        set net [$::block findNet $name]
        if {![ungated_clock_net $net $clock]} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        lappend leaves [list $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] {*}[$driver getLocation]]
    }
    set registers [port_register_names $ports]
    set latest -1e9
    set counted 0
    set moved 0
    foreach reg $registers {
        set inst [$::block findInst $reg]
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        if {![dict exists $arrivals $reg]} continue
        incr counted
        set at [dict get $arrivals $reg]
        set latest [expr {max($latest, $at - $mean)}]
        if {$at - $mean <= $aim} continue
        set net [$clock_iterm getNet]
        if {![ungated_clock_net $net $clock]} {
            puts [format "eco: %s %.1f ps after the mean, on a gated clock net, not moved" $reg [expr {$at - $mean}]]
            continue
        }
        lassign [$inst getLocation] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf name time lx ly
            if {$name eq [$net getName]} continue
            set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
            if {$distance > $radius || $time - $mean > $target || $mean - $time > $target} continue
            if {$best eq "" || $time > [lindex $best 1] || ($time == [lindex $best 1] && $distance < [lindex $best 2])} {
                set best [list $name $time $distance]
            }
        }
        if {$best eq ""} {
            puts [format "eco: %s %.1f ps after the mean, no clock net within %.0f um and the target" $reg [expr {$at - $mean}] $radius]
            continue
        }
        lassign $best name time distance
        $clock_iterm disconnect
        $clock_iterm connect [$::block findNet $name]
        incr moved
        puts [format "eco: %s moved from %s (%.1f ps after the mean) to %s (%.1f ps), %.1f um away" \
            $reg [$net getName] [expr {$at - $mean}] $name [expr {$time - $mean}] $distance]
    }
    puts [format "eco: %d port registers of %s, mean arrival of its registers %.1f ps, latest %.1f ps after it, %d moved" \
        $counted $clock $mean $latest $moved]
    return $moved
}

# A level may move the port registers that stand later than its port skew
# aim after the mean clock arrival onto a nearby leaf within the target:
# eco_port_skew {clock scene aim target radius}, in ps and um, and
# eco_held_ports, the ports that no port budget times (clocks, resets and
# the test controls). The tree stage balances each tap's registers as a
# whole to its column's engines, so that one leaf of clock_tap_2 stood
# 50.3 ps after the mean in sign-off at SS (run 029). The leaf taken is
# the latest within the target, since the input paths into these registers
# were timed against their late clock.
if {[info exists eco_port_skew]} {
    lassign $eco_port_skew skew_clock skew_scene skew_aim skew_target skew_radius
    set skew_ports {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $eco_held_ports} continue
        lappend skew_ports [$bterm getName]
    }
    remove_fillers
    set before [net_connections]
    global_route -start_incremental
    move_late_port_registers $skew_clock $skew_ports $skew_aim $skew_target $skew_radius $skew_scene
    detailed_placement
    filler_placement $filler_cells
    global_connect
    route_changes $before
    extract
}

set eco_round_count [expr {[info exists eco_rounds] ? $eco_rounds : 1}]

# A level may give the hold cells on the latest path to an endpoint
# another threshold voltage, which keeps their footprint and wires: pairs
# of endpoint pin and cell. On the 2.0 top the repair's HB2xp67 on
# scan_in[48] into u_ahb_slave.hresp_q stood where setup and hold leave a
# window of 36 ps; the cell at LVT read +29.7 ps setup and +8.5 ps hold
# here, against +10.8 ps and +25.7 ps at RVT (run 021)
proc swap_hold_cell_flavors {pairs} {
    foreach {endpoint master} $pairs {
        set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max] 0]
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq "" || ![string match HB* [get_property $cell ref_name]]} continue
            set inst [$::block findInst [get_full_name $cell]]
            if {[[$inst getMaster] getName] eq $master} continue
            puts "eco: [get_full_name $cell] on the path to $endpoint from [[$inst getMaster] getName] to $master"
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
        puts [format "eco: %s at %.1f ps setup, %.1f ps hold" $endpoint \
            [get_property [get_pins $endpoint] slack_max] [get_property [get_pins $endpoint] slack_min]]
    }
}

# A level may first repair setup with the slow corner's coupling scaled
# as the crosstalk bound scales it, to no margin, and route and extract
# the result before the rounds. Read again over the repaired nets, the
# extraction before the repair left stale wires on 1,212 of them (run 025).
if {[info exists eco_setup_coupling]} {
    extract $eco_setup_coupling
    remove_fillers
    set before [net_connections]
    global_route -start_incremental
    repair_timing -setup -skip_pin_swap
    detailed_placement
    filler_placement $filler_cells
    global_connect
    route_changes $before
    extract
}

for {set round 0} {$round < $eco_round_count} {incr round} {
    if {$round > 0} {
        extract
        puts "eco: round [expr {$round + 1}] of $eco_round_count"
    }
    remove_fillers
    set before [net_connections]
    global_route -start_incremental

    # Slew on the extracted wires: the detailed router's detours left 17
    # scan-enable buffer inputs of the top at 0.41 ns, over the cells' 0.32 ns
    # (run 008). A level may keep a share of each slew limit in hand: the top's
    # scan-enable nets met the limit here and read up to 5% over it in
    # sign-off's extraction (run 010).
    repair_design -slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]

    # A level may ask for setup margin over this extraction, where its port
    # paths read worse in sign-off
    if {[info exists eco_setup_margin]} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    }
    if {$round > 0 && [info exists eco_hold_setup_margin]} {
        repair_hold $eco_hold_margin -setup_margin $eco_hold_setup_margin
    } else {
        repair_hold $eco_hold_margin
    }
    if {$round == $eco_round_count - 1 && [info exists eco_hold_cell_flavors]} {
        swap_hold_cell_flavors $eco_hold_cell_flavors
    }

    # A level may give named cells another threshold voltage, with the
    # same footprint: on the 2.0 top the clock-gating setup from ret3_ready
    # to cluster 3's gate read -1.0 ps in sign-off and +7.2 ps here; at LVT
    # the gate's setup time is shorter and it reads +25.8 ps, its registers
    # clocked 12.7 ps earlier (run 021)
    if {$round == $eco_round_count - 1 && [info exists eco_cell_flavors]} {
        foreach {name master} $eco_cell_flavors {
            set inst [$block findInst $name]
            puts "eco: $name from [[$inst getMaster] getName] to $master"
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }
    restore_port_buffers $port_buffer
    detailed_placement
    filler_placement $filler_cells
    global_connect
    route_changes $before
}

# A level may repair slew once more on the wires that the last round
# routed, with the hold cells barred as buffers: on the 2.0 top that
# round's reroute left an HB1xp67 driving 20 um of the spine, whose load
# read 0.349 ns here and 0.3203 ns in sign-off, against the limit of
# 0.32 ns (run 021)
if {[info exists eco_slew_after_hold] && $eco_slew_after_hold} {
    extract
    remove_fillers
    set before [net_connections]
    global_route -start_incremental
    set_dont_use [get_lib_cells $hold_cells]
    repair_design -slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]
    unset_dont_use [get_lib_cells $hold_cells]
    detailed_placement
    filler_placement $filler_cells
    global_connect
    route_changes $before
}

# ------------------------------------------------------------
# Functional change from its cones
# ------------------------------------------------------------
# A level may build a change of its RTL into the repaired layout: the
# fan-in cones of the changed registers, from the mended RTL's netlist
# (ECO_CONES, written by scripts/eco_cones.py), take the place of the old
# ones, and the old logic that nothing else reads is removed. It comes
# last, so that every earlier step repeats the layout before the change,
# and only the design rules are repaired after it.
if {[info exists ::env(ECO_CONES)] && $::env(ECO_CONES) ne ""} {
    source flow/eco_common.tcl
    set db [ord::get_db]
    source $::env(ECO_CONES)
    if {[llength $eco_new_registers]} {
        error "eco: the change adds [llength $eco_new_registers] registers, which this step does not build"
    }
    remove_fillers
    set before [net_connections]
    global_route -start_incremental
    set added [eco_add_cone_cells $eco_cells]
    set removed [eco_remove_dead_logic [eco_reconnect_registers $eco_changed_registers]]
    puts "eco: [llength $added] cone cells added, [llength $eco_changed_registers] registers\
          reconnected, [llength $removed] cells removed"
    eco_place_new_cells $added
    legalize_new_cells $added
    repair_design -slew_margin [expr {[info exists eco_slew_margin] ? $eco_slew_margin : 0}]
    detailed_placement
    filler_placement $filler_cells
    global_connect
    route_changes $before
    extract

    # Worst paths through the new cells, for the log
    set new_pins [get_pins -of_objects [get_cells [lmap inst $added {$inst getName}]] -filter "direction == output"]
    foreach delay {max min} {
        report_checks -path_delay $delay -through $new_pins -format end -group_path_count 5
    }
}

check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $results/final.odb
write_def $results/final.def

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
extract
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner $repair_corners {
    puts "eco: corner $corner"
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
