# ============================================================
# eco_clock_scan.tcl  Functional ECO: clock leaves and scan splice
# ============================================================

source flow/stage.tcl
source flow/eco_common.tcl

open_stage logic.odb -repair -tree
set block [ord::get_db_block]
set db    [ord::get_db]

set start_dir $::env(START_DIR)
source $results/cones.tcl
set new_flops [lmap register $eco_new_registers {find_instance [lindex $register 0]}]
if {![llength $new_flops]} {
    error "eco: the change adds no register"
}
set added {}

# ------------------------------------------------------------
# Released clk leaves
# ------------------------------------------------------------
# A leaf is a buffer that drives register clock pins. It is a clk leaf
# when buffers alone lead from it back to the clk port, so gated trees
# and the other clocks are left out.
proc clk_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {![llength $sinks] || [clk_root [[$inst findITerm A] getNet]] ne "clk"} continue
    lappend leaves [list $inst $sinks]
}
puts "eco: [llength $leaves] released clk leaves"

proc nearest_leaf {x y} {
    set best ""
    foreach leaf $::leaves {
        lassign [[lindex $leaf 0] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

proc centre {iterms} {
    set points [lmap iterm $iterms {location $iterm}]
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}

# ------------------------------------------------------------
# Clock leaves of the new flops
# ------------------------------------------------------------
# The new flops get leaves of their own, grouped as the tree stage groups
# sinks, so that no released leaf takes more load. Each new leaf hangs on
# the net that feeds the nearest released leaf and copies its buffer.
set clock_pins [lmap flop $new_flops {$flop findITerm CLK}]
set groups [split_sinks $clock_pins $clock_cluster_size [ord::microns_to_dbu $clock_cluster_diameter]]
set new_leaves {}
set number 0
foreach group $groups {
    lassign [centre $group] x y
    lassign [nearest_leaf $x $y] neighbour neighbour_sinks
    set leaf [new_buffer eco_clock_leaf_$number [[$neighbour getMaster] getName] $x $y]
    [$leaf findITerm A] connect [[$neighbour findITerm A] getNet]
    [[$leaf findITerm Y] getNet] setSigType CLOCK
    foreach pin $group {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect [[$leaf findITerm Y] getNet]
    }
    lappend new_leaves [list $leaf $group $neighbour_sinks $neighbour]
    lappend added $leaf
    incr number
}
legalize_new_cells $added

# Each new leaf is fed from the net that brings its flops nearest the
# released flops of the neighbouring leaf: that leaf's input or a net one
# or two buffers up its branch. Where its flops are still early, it is
# delayed one delay buffer at a time.
proc feeder_nets {leaf} {
    set nets {}
    set net [[$leaf findITerm A] getNet]
    for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
        lappend nets $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $nets
}

set delays {}
foreach leaf $new_leaves {
    lassign $leaf buffer group neighbour_sinks neighbour
    set own      [lmap pin $group {get_pins "[[$pin getInst] getName]/CLK"}]
    set released [lmap pin $neighbour_sinks {get_pins "[[$pin getInst] getName]/CLK"}]
    set input [$buffer findITerm A]
    set best ""
    foreach net [feeder_nets $neighbour] {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        set gap [expr {[mean_arrival $released] - [mean_arrival $own]}]
        if {$best eq "" || abs($gap) < abs($best_gap)} {
            set best $net
            set best_gap $gap
        }
    }
    $input disconnect
    $input connect $best
    set gap $best_gap
    for {set step 0} {$step < $clock_delay_limit && $gap >= $clock_delay_step / 2.0} {incr step} {
        lappend delays [delay_input $buffer [$buffer getName]_delay_$step]
        estimate_parasitics -placement
        set gap [expr {[mean_arrival $released] - [mean_arrival $own]}]
    }
    puts [format "eco: %s on %s, %d flops, %d delay buffers, %.0f ps before the released leaf" \
        [$buffer getName] [$best getName] [llength $own] $step $gap]
}
if {[llength $delays]} {
    legalize_new_cells $delays
}

# ------------------------------------------------------------
# Scan-enable leaves
# ------------------------------------------------------------
# Likewise, each group of new flops gets a scan-enable buffer of its own
# on the net that feeds the nearest released scan-enable leaf
set enable_leaves {}
foreach inst [$block getInsts] {
    if {![string match scan_enable_buffer_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE"} {
            lappend enable_leaves $inst
            break
        }
    }
}
set enable_pins [lmap flop $new_flops {$flop findITerm SE}]
set enable_added {}
set number 0
foreach group [split_sinks $enable_pins $scan_enable_fanout [ord::microns_to_dbu $scan_enable_span]] {
    lassign [centre $group] x y
    set nearest ""
    foreach inst $enable_leaves {
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $inst
            set nearest_distance $distance
        }
    }
    set buffer [new_buffer scan_enable_buffer_eco_$number $scan_enable_buffer $x $y]
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    foreach pin $group {
        $pin disconnect
        $pin connect [[$buffer findITerm Y] getNet]
    }
    lappend enable_added $buffer
    incr number
}
legalize_new_cells $enable_added
puts "eco: [llength $groups] clock leaves, [llength $delays] delay buffers, $number scan-enable buffers"

# ------------------------------------------------------------
# Scan splice
# ------------------------------------------------------------
# The released order file gives each top chain. A group of new flops goes
# between two neighbouring clk flops of the chain that passes nearest it,
# so no chain changes clock there and no lockup latch is needed. Each
# chain takes at most its share of the new flops, rounded up to a group.
set chains {}
set clock_of [dict create]
set order [open $start_dir/scan_chains.txt]
while {[gets $order line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+)} $line -> index scan_in scan_out]} {
        dict set chains $index [list $scan_in $scan_out {}]
        set current $index
    } elseif {[regexp {^\d+ (\S+) (\S+) (\S+)$} $line -> name cell clock]} {
        dict set clock_of $name $clock
        set entry [dict get $chains $current]
        lset entry 2 end+1 [list $name $cell $clock]
        dict set chains $current $entry
    }
}
close $order
if {[dict size $chains] != $scan_chains} {
    error "eco: the released order file gives [dict size $chains] top chains, expected $scan_chains"
}

# Places where a group may go: between two clk flops, by the first
set places {}
dict for {index entry} $chains {
    set elements [lindex $entry 2]
    for {set position 0} {$position < [llength $elements] - 1} {incr position} {
        lassign [lindex $elements $position] name cell clock
        lassign [lindex $elements [expr {$position + 1}]] next_name next_cell next_clock
        if {$clock ne "clk" || $next_clock ne "clk" || ![string match SDF* $cell] || ![string match SDF* $next_cell]} continue
        lappend places [list $index [find_instance $name] [find_instance $next_name]]
    }
}

set share [expr {int(ceil(double([llength $new_flops]) / $scan_chains)) + $clock_cluster_size}]
set taken [dict create]
dict for {index entry} $chains {
    dict set taken $index 0
}
set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} \
    [split_sinks [lmap flop $new_flops {$flop findITerm CLK}] $clock_cluster_size [ord::microns_to_dbu $clock_cluster_diameter]]]
set used [dict create]
foreach group $groups {
    lassign [centre $group] x y
    set best ""
    foreach place $places {
        lassign $place index first next
        if {[dict get $taken $index] + [llength $group] > $share || [dict exists $used [$first getName]]} continue
        lassign [$first getLocation] first_x first_y
        set distance [expr {abs($first_x - $x) + abs($first_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $place
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no chain can take a group of [llength $group] flops"
    }
    lassign $best index first next
    dict set used [$first getName] 1
    dict incr taken $index [llength $group]

    # Nearest neighbour order from the flop before the group
    set remaining [lmap pin $group {$pin getInst}]
    set point [$first getLocation]
    set sequence {}
    while {[llength $remaining]} {
        set best_flop ""
        foreach flop $remaining {
            lassign [$flop getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - [lindex $point 0]) + abs($flop_y - [lindex $point 1])}]
            if {$best_flop eq "" || $distance < $best_flop_distance} {
                set best_flop $flop
                set best_flop_distance $distance
            }
        }
        lappend sequence $best_flop
        set remaining [lsearch -all -inline -not -exact $remaining $best_flop]
        set point [$best_flop getLocation]
    }

    # The next flop's scan input, with any delay cells before it, now
    # feeds the group, and the group's last flop feeds the next flop
    set next_input [$next findITerm SI]
    set net [$next_input getNet]
    $next_input disconnect
    foreach flop $sequence {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $net
        set net [[$flop findITerm QN] getNet]
        dict set clock_of [$flop getName] clk
    }
    $next_input connect $net
    puts [format "eco: %d new flops into chain %d after %s" [llength $sequence] $index [$first getName]]
}

# ------------------------------------------------------------
# Order file
# ------------------------------------------------------------
# Written again by tracing each chain in the spliced database, through
# buffers, inverter pairs and delay cells, from scan input to scan output
proc next_element {net} {
    set nets [list $net]
    set found {}
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin  [[$iterm getMTerm] getName]
            if {([string match SDF* $cell] && $pin eq "SI") || ([string match DLL* $cell] && [string match scan_lockup_* [$inst getName]])} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set order_file [open $results/scan_chains.txt w]
puts $order_file "# Scan chains of $design in shift order, written by flow/eco_clock_scan.tcl from the spliced database"
puts $order_file "# Every SDFH flop shifts its inverted output (QN) on, a lockup latch passes its input."
puts $order_file "# chain INDEX SCAN_IN SCAN_OUT FLOPS LATCHES, then POSITION INSTANCE CELL CLOCK"
set lengths {}
dict for {index entry} $chains {
    lassign $entry scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set elements {}
    set flops 0
    set latches 0
    while {1} {
        set found [next_element $net]
        if {[llength $found] == 0} break
        if {[llength $found] > 1} {
            error "eco: chain $index forks after [llength $elements] elements"
        }
        set inst [lindex $found 0]
        set cell [[$inst getMaster] getName]
        if {![dict exists $clock_of [$inst getName]]} {
            error "eco: chain $index reaches [$inst getName], which no chain held"
        }
        lappend elements [list [$inst getName] $cell [dict get $clock_of [$inst getName]]]
        if {[string match SDF* $cell]} {
            incr flops
            set net [[$inst findITerm QN] getNet]
        } else {
            incr latches
            set net [[$inst findITerm Q] getNet]
        }
        if {[llength $elements] > 100000} {
            error "eco: chain $index does not end"
        }
    }
    puts $order_file "chain $index $scan_in $scan_out $flops $latches"
    set position 0
    foreach element $elements {
        puts $order_file "[incr position] [join $element { }]"
    }
    lappend lengths $flops
}
set order [open $start_dir/scan_chains.txt]
while {[gets $order line] >= 0} {
    if {[string match "*engine_chain*" $line]} {
        puts $order_file $line
    }
}
close $order
close $order_file
puts "eco: chain lengths [join $lengths /]"

write_db $results/stitched.odb
