# ============================================================
# stage.tcl  Settings and database of one layout stage
# ============================================================

set design  $::env(DESIGN)
set results $::env(RESULTS)

source flow/libraries.tcl
source flow/levels.tcl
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
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
    unset_dont_use [get_lib_cells $::hold_cells]
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    if {"-repair" in $args && [info exists ::keep_scan_enable_tree] && $::keep_scan_enable_tree} {
        keep_scan_enable_tree
    }
}

# ------------------------------------------------------------
# Scan-enable and port buffers
# ------------------------------------------------------------
# A level may keep its scan-enable tree as scan stitching built it. The
# layout tool times no slew on nets that case analysis holds constant, so
# its repairs sized the top's tree down unseen: a BUFx2 left in it drove
# 40 fF, and sign-off read 0.336 ns at its loads where the layout tool read
# 0.104 ns (run 010).
proc keep_scan_enable_tree {} {
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_enable_buffer_* [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "stage: $kept scan-enable buffers kept"
}

# Sign-off wants a buffer between each input port and its logic. Setup
# repair may take out the one that scan stitching put there (req3_valid
# lost its own in the tree stage of run 010). Kept from the tree stage on,
# the port buffers kept the hold delay cells that placement had made of
# some of them, and ret2_ready's enable path lost 15 ps (run 010), so the
# ECO stage puts a buffer back where one is missing.

# A buffer after each input port whose net reaches logic with none
proc restore_port_buffers {buffer} {
    set added 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set logic 0
        foreach load [$net getITerms] {
            if {![regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
                set logic 1
            }
        }
        if {!$logic} continue
        puts "stage: port [$bterm getName] meets logic with no buffer"
        insert_buffer -buffer_cell $buffer -net [$net getName] -buffer_name port_buffer
        incr added
    }
    puts "stage: $added port buffers put back"
}

# ------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------
# A level may keep more hold in hand at the ends whose nets couple most,
# since the crosstalk bound times hold with the coupling capacitance taken
# away, which no spacing changes: coupled_hold_ends lists pin patterns of
# clock pins, and port patterns whose first registers count, each with its
# hold uncertainty in ps, the SDC's own included. The uncertainty holds for
# the repair alone.
proc coupled_hold_clock_pins {} {
    set groups {}
    foreach {kind pattern uncertainty} $::coupled_hold_ends {
        if {$kind eq "pins"} {
            set pins [get_pins $pattern]
        } else {
            set pins {}
            foreach end [get_fanout -from [get_ports $pattern] -endpoints_only -flat] {
                if {[catch {get_cells -of_objects $end} cell] || ![llength $cell]} continue
                foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
                    lappend pins $pin
                }
            }
        }
        if {![llength $pins]} {
            error "repair_hold: $kind $pattern gives no clock pin"
        }
        lappend groups $pins $uncertainty
    }
    return $groups
}

# Further options go to the repair as given, e.g. -setup_margin
proc repair_hold {margin args} {
    set groups {}
    if {[info exists ::coupled_hold_ends]} {
        set groups [coupled_hold_clock_pins]
        foreach {pins uncertainty} $groups {
            set_clock_uncertainty -hold $uncertainty $pins
        }
        set count 0
        foreach {pins uncertainty} $groups {
            incr count [llength $pins]
        }
        puts "repair_hold: $count clock pins keep more hold for coupling"
    }
    repair_timing -hold -hold_margin $margin {*}[hold_repair_options] {*}$args
    foreach {pins uncertainty} $groups {
        unset_clock_uncertainty -hold $pins
    }
}

# ------------------------------------------------------------
# Clock buffers and arrivals
# ------------------------------------------------------------
proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Width and height of the box round points {x y}
proc extent {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc new_buffer {name master x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    [$buffer findITerm Y] connect $net
    return $buffer
}

# One delay buffer in front of a clock buffer
proc delay_input {buffer name} {
    set input [$buffer findITerm A]
    set net   [$input getNet]
    set delay [new_buffer $name $::clock_delay_buffer {*}[$buffer getLocation]]
    $input disconnect
    [$delay findITerm A] connect $net
    $input connect [[$delay findITerm Y] getNet]
    return $delay
}

# Delay buffers in front of a clock buffer, nearest the source first
proc delay_chain {buffer} {
    set block [ord::get_db_block]
    set chain {}
    for {set index 0} {[set inst [$block findInst [$buffer getName]_delay_$index]] ne "NULL"} {incr index} {
        lappend chain $inst
    }
    return $chain
}

# Takes out the delay buffer next to a clock buffer
proc remove_delay {buffer} {
    set last   [lindex [delay_chain $buffer] end]
    set input  [$buffer findITerm A]
    set source [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    $input disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    $input connect $source
}

proc mean_arrival {pins} {
    if {![llength $pins]} {
        error "no clock pins to compare"
    }
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# A hardened block's clock latency by its timing view, midway between the
# early and late latency at the sharpest input slew, in ps
proc view_latency {view_file} {
    set view [open $view_file]
    set text [read $view]
    close $view
    set latency {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $kind]
        if {![regexp $pattern $text -> value]} {
            error "the view $view_file gives no $kind clock tree latency"
        }
        lappend latency $value
    }
    regexp {time_unit : "1(p|n)s"} $text -> unit
    return [expr {[tcl::mathop::+ {*}$latency] / 2.0 * ($unit eq "n" ? 1000.0 : 1.0)}]
}

# ------------------------------------------------------------
# Groups of sinks
# ------------------------------------------------------------
# Sinks cut into groups of at most size sinks within span, along the
# longer side, at the widest gap where that is over half the span
proc split_sinks {sinks size span} {
    set points [lmap sink $sinks {location $sink}]
    lassign [extent $points] width height
    if {[llength $sinks] <= $size && max($width, $height) <= $span} {
        return [list $sinks]
    }
    set keyed {}
    foreach sink $sinks point $points {
        lappend keyed [list [lindex $point [expr {$width >= $height ? 0 : 1}]] $sink]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set cut [expr {[llength $keyed] / 2}]
    set widest 0
    for {set index 1} {$index < [llength $keyed]} {incr index} {
        set gap [expr {[lindex $keyed $index 0] - [lindex $keyed [expr {$index - 1}] 0]}]
        if {$gap > $widest} {
            set widest $gap
            set at $index
        }
    }
    if {$widest > $span / 2} {
        set cut $at
    }
    set sorted {}
    foreach pair $keyed {
        lappend sorted [lindex $pair 1]
    }
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
                   [split_sinks [lrange $sorted $cut end] $size $span]]
}

# ------------------------------------------------------------
# Connections and routing
# ------------------------------------------------------------
proc net_connections {} {
    set connections [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
        }
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

# Routes again every net whose connections differ from those given, and
# returns their count
proc route_changes {before} {
    set after [net_connections]
    set changed 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    puts "eco: $changed nets routed again"
    lassign [split $::signal_layers -] bottom_layer top_layer
    global_route -end_incremental
    detailed_route -output_drc $::results/eco_drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    return $changed
}

# A level may time its routed wires on the extraction that sign-off makes
# from the DEF, as the crosstalk bound reads it (run 024). Scenes named
# *_bound read its coupling capacitance scaled by their corner's factor in
# eco_bound_coupling, and the setup corner's own scenes by setup_factor.
# The layout tool takes such a file scene by scene: read for all scenes at
# once it stopped with an internal error.
proc extract {{setup_factor 1.0}} {
    if {![info exists ::def_extraction] || !$::def_extraction} {
        extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
        return
    }
    set def  $::results/extract.def
    set spef $::results/extract.spef
    write_def $def
    exec env DESIGN=$::design DEF=$def SPEF=$spef openroad -no_init -no_splash -exit flow/extract.tcl \
        > $::results/extract.log 2>@1
    foreach scene [expr {[info exists ::timing_scenes] ? $::timing_scenes : $::repair_corners}] {
        if {[regexp {_(\w+)_bound$} $scene -> corner]} {
            read_spef -corner $scene -coupling_reduction_factor [dict get $::eco_bound_coupling $corner] $spef
        } elseif {[lindex [split $scene _] end] eq [lindex $::repair_corners 0]} {
            read_spef -corner $scene -coupling_reduction_factor $setup_factor $spef
        } else {
            read_spef -corner $scene $spef
        }
    }
    file delete $def $spef
}

# ------------------------------------------------------------
# Wire capacitance of setup repair
# ------------------------------------------------------------
# A level may repair setup and design rules on signal wires whose
# capacitance is scaled by setup_coupling_scale, the share that the
# crosstalk bound adds by doubling the coupling. Hold is repaired on the
# platform's own values.
proc coupled_signal_rc {estimate} {
    if {![info exists ::setup_coupling_scale]} {
        return
    }
    set rc [open $::platform/setRC.tcl]
    foreach line [split [read $rc] \n] {
        if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer ohms farads]} {
            set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $::setup_coupling_scale}]
        } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> ohms farads]} {
            set_wire_rc -signal -resistance $ohms -capacitance [expr {$farads * $::setup_coupling_scale}]
        }
    }
    close $rc
    estimate_parasitics $estimate
}

# A level may bound the length of a wire between repeaters. The
# scan-enable tree keeps the spans that scan stitching gave it: a length
# repeater in one of its leaves drove the whole leaf at 0.355 ns, over the
# cells' 0.32 ns (run 025).
proc wire_length_options {} {
    if {[info exists ::max_wire_length]} {
        return [list -max_wire_length $::max_wire_length]
    }
    return {}
}

proc scan_enable_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match scan_enable_buffer_* [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

proc repair_design_with_length_rule {} {
    set kept {}
    if {[info exists ::max_wire_length]} {
        set kept [scan_enable_nets]
    }
    foreach net $kept {
        $net setDoNotTouch 1
    }
    repair_design {*}[wire_length_options]
    foreach net $kept {
        $net setDoNotTouch 0
    }
    if {[llength $kept]} {
        puts "stage: [llength $kept] scan-enable nets kept out of the length rule"
    }
}

proc nominal_signal_rc {estimate} {
    if {[info exists ::setup_coupling_scale]} {
        source $::platform/setRC.tcl
        estimate_parasitics $estimate
    }
}
