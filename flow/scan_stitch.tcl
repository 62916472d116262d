# ============================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ============================================================

source flow/stage.tcl

open_stage placed.odb

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------
# Scan flops and their clocks
# ------------------------------------------------------------
# The clock of a flop is the port that its clock pin leads back to,
# through buffers, inverters and clock gates
proc clock_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set net $next
    }
    error "scan_stitch: no clock port behind net [$net getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lappend flops $inst
    set clock_of($inst)  [clock_source [[$inst findITerm CLK] getNet]]
    set centre_of($inst) [centre $inst]
}
if {![llength $flops]} {
    error "scan_stitch: no scan flop"
}

# ------------------------------------------------------------
# Ordering by placement
# ------------------------------------------------------------
# Flops are cut into bands across the given axis and taken band by band,
# each band in the other direction to the one before, so that the chain
# snakes through the area with short hops
proc band_order {insts axis band reverse} {
    set along  [expr {$axis eq "x" ? 0 : 1}]
    set across [expr {1 - $along}]
    set width  [ord::microns_to_dbu $band]
    set bands  [dict create]
    foreach inst $insts {
        set key [expr {[lindex $::centre_of($inst) $along] / $width}]
        dict lappend bands $key $inst
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$reverse} {
        set keys [lreverse $keys]
    }
    set order {}
    set flip 0
    foreach key $keys {
        set members {}
        foreach inst [dict get $bands $key] {
            lappend members [list $inst [lindex $::centre_of($inst) $across]]
        }
        set members [lsort -integer -index 1 [expr {$flip ? "-decreasing" : "-increasing"}] $members]
        foreach member $members {
            lappend order [lindex $member 0]
        }
        set flip [expr {!$flip}]
    }
    return $order
}

proc by_coordinate {insts index} {
    set pairs {}
    foreach inst $insts {
        lappend pairs [list $inst [lindex $::centre_of($inst) $index]]
    }
    set sorted {}
    foreach pair [lsort -integer -index 1 $pairs] {
        lappend sorted [lindex $pair 0]
    }
    return $sorted
}

# Equal cuts of a list; the first lists take the remainder
proc cut {items count} {
    set total [llength $items]
    set pieces {}
    set start 0
    for {set index 0} {$index < $count} {incr index} {
        set size [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
        lappend pieces [lrange $items $start [expr {$start + $size - 1}]]
        incr start $size
    }
    return $pieces
}

# ============================================================
# Engine: one strip a chain
# ============================================================
# The engine's flops are cut west to east into strips of equal count.
# Each chain runs down the west half of its strip and back up the east
# half, so that it starts and ends near the scan pins on the north edge.
if {$role eq "engine"} {
    set chains {}
    foreach strip [cut [by_coordinate $flops 0] $scan_chains] {
        set halves [cut [by_coordinate $strip 0] 2]
        lappend chains [concat \
            [band_order [lindex $halves 0] y $scan_band 1] \
            [band_order [lindex $halves 1] y $scan_band 0]]
    }
}

# ============================================================
# Top: one sequence a clock, cut into equal chains
# ============================================================
# The top's flops lie in the west column, the strips along the north and
# south edges and the spine. Each clock's flops are taken region by
# region in columns, west to east and back, and the clocks follow one
# another from the west. The sequence is cut into equal chains, so only
# the chain that holds the change of clock needs a lockup latch.
if {$role eq "top"} {
    set engine_x0 {}
    set engine_y  {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend engine_x0 [[$inst getBBox] xMin]
            lappend engine_y  [[$inst getBBox] yMin] [[$inst getBBox] yMax]
        }
    }
    set engine_y  [lsort -integer $engine_y]
    set west_edge [tcl::mathfunc::min {*}$engine_x0]
    set south_row [lindex $engine_y 0]
    set spine_y0  [lindex $engine_y [expr {[llength $engine_y] / 2 - 1}]]
    set spine_y1  [lindex $engine_y [expr {[llength $engine_y] / 2}]]

    proc region {inst} {
        lassign $::centre_of($inst) x y
        if {$x < $::west_edge} { return 0 }
        if {$y < $::south_row} { return 1 }
        if {$y < $::spine_y1}  { return 2 }
        return 3
    }

    set clocks [dict create]
    foreach inst $flops {
        dict lappend clocks $clock_of($inst) $inst
    }
    set ranked {}
    dict for {clock members} $clocks {
        set sum 0
        foreach inst $members {
            incr sum [lindex $centre_of($inst) 0]
        }
        lappend ranked [list $clock [expr {$sum / [llength $members]}]]
    }

    set sequence {}
    foreach entry [lsort -integer -index 1 $ranked] {
        set regions [dict create]
        foreach inst [dict get $clocks [lindex $entry 0]] {
            dict lappend regions [region $inst] $inst
        }
        set reverse 0
        foreach key [lsort -integer [dict keys $regions]] {
            lappend sequence {*}[band_order [dict get $regions $key] x $scan_band $reverse]
            set reverse [expr {!$reverse}]
        }
    }

    # A synchronizer's second stage follows its first, so that the first
    # stage drives nothing but its own second stage
    foreach inst $sequence {
        set name [$inst getName]
        if {![string match *stage1_q* $name]} continue
        set second [$block findInst [string map {stage1_q stage2_q} $name]]
        if {$second eq "NULL"} {
            error "scan_stitch: no second stage for $name"
        }
        set sequence [lsearch -all -inline -not -exact $sequence $second]
        set sequence [linsert $sequence [expr {[lsearch -exact $sequence $inst] + 1}] $second]
    }

    set chains [cut $sequence $scan_chains]

    # No chain ends on a first stage: its second stage moves up with it
    for {set index 0} {$index < [llength $chains] - 1} {incr index} {
        set chain [lindex $chains $index]
        if {[string match *stage1_q* [[lindex $chain end] getName]]} {
            set next [lindex $chains [expr {$index + 1}]]
            lset chains $index [concat $chain [lindex $next 0]]
            lset chains [expr {$index + 1}] [lrange $next 1 end]
        }
    }
}

# ------------------------------------------------------------
# Stitching
# ------------------------------------------------------------
set lockup_master [$db findMaster $lockup_cell]
set lockups 0

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# A lockup latch takes the data from net, on the clock of flop, placed
# beside it; returns the latch's output net
proc add_lockup {net flop} {
    set name "scan_lockup_$::lockups"
    incr ::lockups
    set latch [odb::dbInst_create $::block $::lockup_master $name]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
    set output [odb::dbNet_create $::block "${name}_q"]
    [$latch findITerm Q] connect $output
    lassign [$flop getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $output
}

set order_file [open $results/scan_chains.txt w]
puts $order_file "# Scan chains of $design in shift order, written by flow/scan_stitch.tcl"
puts $order_file "# Every SDFH flop shifts its inverted output (QN) on, a lockup latch passes its input."
puts $order_file "# chain INDEX SCAN_IN SCAN_OUT FLOPS LATCHES, then POSITION INSTANCE CELL CLOCK"

set lengths {}
set index -1
foreach chain $chains {
    incr index
    set port     [expr {$scan_port_first + $index}]
    set scan_in  "scan_in\[$port\]"
    set scan_out "scan_out\[$port\]"
    set elements {}

    set net [port_net $scan_in]
    set previous ""
    foreach inst $chain {
        if {$previous ne "" && $clock_of($previous) ne $clock_of($inst)} {
            set net [add_lockup $net $previous]
            lappend elements [list "scan_lockup_[expr {$::lockups - 1}]" $lockup_cell $clock_of($previous)]
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        lappend elements [list [$inst getName] [[$inst getMaster] getName] $clock_of($inst)]
        set net [[$inst findITerm QN] getNet]
        set previous $inst
    }

    # Every engine chain leaves through a lockup latch
    if {$role eq "engine"} {
        set net [add_lockup $net $previous]
        lappend elements [list "scan_lockup_[expr {$::lockups - 1}]" $lockup_cell $clock_of($previous)]
    }

    # The scan output's port buffer takes the chain's end in place of the tie
    set out_net [port_net $scan_out]
    set driver  "NULL"
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        $input disconnect
        $input connect $net
    } else {
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
            }
        }
        set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$port"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[$previous getLocation]
        $buffer setPlacementStatus PLACED
    }

    set latches [llength [lsearch -all -index 1 $elements $lockup_cell]]
    puts $order_file "chain $index $scan_in $scan_out [llength $chain] $latches"
    set position 0
    foreach element $elements {
        puts $order_file "[incr position] [join $element { }]"
    }
    lappend lengths [llength $chain]
}

# The engines' chains pass through the top from port to port, through
# buffers and pairs of inverters
if {$role eq "top"} {
    puts $order_file "# engine_chain PORT INSTANCE CHAIN, the chain as the engine's own list gives it"
    for {set port 0} {$port < $scan_port_first} {incr port} {
        set nets [list [[$block findBTerm "scan_in\[$port\]"] getNet]]
        set found 0
        for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
            foreach iterm [[lindex $nets $index] getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} {
                    puts $order_file "engine_chain $port [$inst getName] $chain"
                    set found 1
                } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        if {!$found} {
            error "scan_stitch: scan_in\[$port\] reaches no engine chain"
        }
    }
}
close $order_file

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
set spread 0.0
foreach length $lengths {
    set spread [expr {max($spread, abs($length - $mean) / $mean)}]
}
puts [format "scan_stitch: %d chains, %d flops, lengths %s, largest deviation %.1f%%, %d lockup latches" \
    [llength $lengths] [llength $flops] [join $lengths /] [expr {100 * $spread}] $lockups]

# ------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------
# The buffers and inverters that placement put on scan_en are taken out,
# each pin remembering whether it took the enable inverted. The pins are
# grouped by place into clusters of at most scan_enable_fanout, each under
# a buffer at its centre, level by level up to the port.
proc enable_sinks {net inverted} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            set output [$inst findITerm Y]
            set next [$output getNet]
            lappend sinks {*}[enable_sinks $next [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
            $output disconnect
            $iterm disconnect
            odb::dbNet_destroy $next
            odb::dbInst_destroy $inst
        } else {
            lappend sinks [list $iterm $inverted]
        }
    }
    return $sinks
}

proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[info exists ::centre_of($inst)]} {
        return $::centre_of($inst)
    }
    return [centre $inst]
}

# Halves the pins along the longer side until each group fits one driver
# and lies within the level's span. Without the span, a group took ten head
# registers of the spine and two of the north strip, 100 um apart across an
# engine, and their SE pins were at 0.34 ns (run 009). The span holds at
# the leaves only.
proc clusters {pins span} {
    lassign [extent [lmap pin $pins {pin_point $pin}]] width height
    if {[llength $pins] <= $::scan_enable_fanout && ([llength $pins] == 1 || max($width, $height) <= $span)} {
        return [list $pins]
    }
    set index [expr {$width >= $height ? 0 : 1}]
    set pairs {}
    foreach pin $pins {
        lappend pairs [list $pin [lindex [pin_point $pin] $index]]
    }
    set sorted [lmap pair [lsort -integer -index 1 $pairs] {lindex $pair 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $span] [clusters [lrange $sorted $half end] $span]]
}

proc enable_tree {root pins} {
    set level_pins $pins
    set span [ord::microns_to_dbu $::scan_enable_span]
    while {[llength $level_pins] > $::scan_enable_fanout} {
        set next_pins {}
        foreach group [clusters $level_pins $span] {
            set name "scan_enable_buffer_$::enable_buffers"
            incr ::enable_buffers
            set buffer [odb::dbInst_create $::block $::enable_master $name]
            set net    [odb::dbNet_create $::block "${name}_y"]
            [$buffer findITerm Y] connect $net
            set sum_x 0
            set sum_y 0
            foreach pin $group {
                $pin disconnect
                $pin connect $net
                lassign [pin_point $pin] x y
                incr sum_x $x
                incr sum_y $y
            }
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            set ::centre_of($buffer) [centre $buffer]
            lappend next_pins [$buffer findITerm A]
        }
        set level_pins $next_pins
        set span [ord::microns_to_dbu 100000]
    }
    foreach pin $level_pins {
        $pin disconnect
        $pin connect $root
    }
}

set enable_net     [port_net scan_en]
set enable_master  [$db findMaster $scan_enable_buffer]
set enable_buffers 0
set true_pins      {}
set inverted_pins  {}
foreach sink [enable_sinks $enable_net 0] {
    lassign $sink pin inverted
    if {$inverted} {
        lappend inverted_pins $pin
    } else {
        lappend true_pins $pin
    }
}
enable_tree $enable_net $true_pins

# Pins that took the enable inverted get a tree of their own behind one inverter
if {[llength $inverted_pins]} {
    set inverter [odb::dbInst_create $block [$db findMaster $scan_enable_inverter] scan_enable_inverter]
    set inverted_net [odb::dbNet_create $block scan_enable_inverted]
    [$inverter findITerm A] connect $enable_net
    [$inverter findITerm Y] connect $inverted_net
    $inverter setLocation {*}[pin_point [lindex $inverted_pins 0]]
    $inverter setPlacementStatus PLACED
    enable_tree $inverted_net $inverted_pins
}
puts "scan_stitch: scan_en reaches [llength $true_pins] pins, and [llength $inverted_pins] inverted, through $enable_buffers buffers"

# ------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------
# Every input that switches gets a buffer of its own ahead of its port
# register. Inputs held by case analysis, scan_en among them, keep their
# trees.
buffer_ports -inputs

# Outputs that a block pin drives directly, such as the engines' scan
# outputs near the west edge, get a buffer at the port
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net    [$bterm getNet]
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} continue
    set name    port_buffer_[incr port_buffers]
    set buffer  [odb::dbInst_create $block [$db findMaster $scan_out_buffer] $name]
    set in_net  [odb::dbNet_create $block ${name}_in]
    $driver disconnect
    $driver connect $in_net
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $net
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}
puts "scan_stitch: $port_buffers outputs driven by blocks get a port buffer"

# ------------------------------------------------------------
# Legalize and repair
# ------------------------------------------------------------
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

foreach net {VDD VSS} {
    check_power_grid -net $net
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

write_db $results/stitched.odb
write_def $results/stitched.def
