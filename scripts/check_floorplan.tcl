# ============================================================
# check_floorplan.tcl  Placed layout against floorplan and scan targets
# ============================================================
set design $::env(DESIGN)
set def    $::env(DEF)

source flow/libraries.tcl
source flow/levels.tcl
source flow/$design.cfg.tcl

source scripts/read_layout.tcl
read_layout $def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------
# Level       utilization  chains  top signal layer  supply pin layer
set targets {
    wdc_engine  {56.0         6       M6                M6}
    wdc_top     {none         8       M7                M9}
    wdc8_engine {56.0         6       M6                M6}
    wdc8_top    {none         8       M7                M9}
}
lassign [dict get $targets $design] max_utilization chain_count top_layer supply_layer
set max_channel     10.0
set chain_tolerance 0.10
set top_aspect      {1.8 2.3}

set failures 0
proc result {state item text} {
    puts [format "%-4s %-22s %s" $state $item $text]
    if {$state eq "FAIL"} {
        incr ::failures
    }
}

proc microns {value} {
    ord::dbu_to_microns $value
}

set core   [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# ============================================================
# Utilization
# ============================================================
# Standard cells (taps, buffers and clock tree included, fill and decap
# excluded) over the core less the macros
set cell_area  0.0
set macro_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set core_area   [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$unplaced} {
    result FAIL placement "$unplaced cells are not placed"
}
if {$max_utilization eq "none"} {
    result PASS utilization [format "%.1f%% (no limit at this level)" $utilization]
} elseif {$utilization <= $max_utilization} {
    result PASS utilization [format "%.1f%% of the core less macros, limit %.1f%%" $utilization $max_utilization]
} else {
    result FAIL utilization [format "%.1f%% of the core less macros, limit %.1f%%" $utilization $max_utilization]
}

# ============================================================
# Outline
# ============================================================
set core_w [expr {$core_x1 - $core_x0}]
set core_h [expr {$core_y1 - $core_y0}]
set tallest 0.0
foreach inst $macros {
    set tallest [expr {max($tallest, [microns [[$inst getMaster] getHeight]])}]
}

# The engine is as high as its macros and the interface band, within a row,
# or as wide as its height and the excess that its top needs, within a few
# rows and sites
if {$role eq "engine" && [info exists width_over_height]} {
    set excess [expr {$core_w - $core_h}]
    set text [format "%.2f x %.2f um, width over height %.2f um (%.2f um expected), macros and band %.2f um high" \
        $core_w $core_h $excess $width_over_height [expr {$tallest + $interface_band}]]
    if {abs($excess - $width_over_height) < 1.0 && $core_h >= $tallest + $interface_band} {
        result PASS outline $text
    } else {
        result FAIL outline $text
    }
} elseif {$role eq "engine"} {
    set expected_h [expr {$tallest + $interface_band}]
    set text [format "%.2f x %.2f um, height %.2f um expected" $core_w $core_h $expected_h]
    if {$core_h >= $expected_h - 0.001 && $core_h < $expected_h + 0.27} {
        result PASS outline $text
    } else {
        result FAIL outline $text
    }
}

# The top is about 2:1
if {$role eq "top"} {
    lassign $top_aspect least most
    set aspect [expr {$core_w / $core_h}]
    set text [format "%.2f x %.2f um, ratio %.2f (%.1f to %.1f)" $core_w $core_h $aspect $least $most]
    if {$aspect >= $least && $aspect <= $most} {
        result PASS outline $text
    } else {
        result FAIL outline $text
    }
}

# ============================================================
# Macros: orientation, places and keep-outs
# ============================================================
proc macro_named {pattern} {
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

proc expect_macro {item inst orients edges} {
    if {$inst eq ""} {
        result FAIL $item "macro not found"
        return
    }
    set box [$inst getBBox]
    set faults {}
    if {[$inst getOrient] ni $orients} {
        lappend faults "orientation [$inst getOrient], expected [join $orients { or }]"
    }
    foreach edge $edges {
        set gap [dict get [list \
            west  [expr {[microns [$box xMin]] - $::core_x0}] \
            east  [expr {$::core_x1 - [microns [$box xMax]]}] \
            south [expr {[microns [$box yMin]] - $::core_y0}] \
            north [expr {$::core_y1 - [microns [$box yMax]]}]] $edge]
        # A macro's origin sits on the M4 pin grid, so flush is within a track
        if {$gap < -0.001 || $gap > 0.048} {
            lappend faults [format "%.3f um from the %s edge" $gap $edge]
        }
    }
    if {[llength $faults]} {
        result FAIL $item "[$inst getName]: [join $faults {, }]"
    } else {
        result PASS $item "[$inst getName] [$inst getOrient], flush with [join $edges { and }]"
    }
}

if {$role eq "engine"} {
    # Pins face the logic: input buffers mirrored (pins east), the others upright (pins west)
    expect_macro input_buffer0 [macro_named $input_buffer0]    {MY} {west south}
    expect_macro input_buffer1 [macro_named $input_buffer1]    {MY} {west}
    expect_macro reorder_buffer [macro_named $reorder_macro]   {R0} {east south}
    expect_macro fine_index    [macro_named $fine_index_macro] {R0} {south}

    set fine  [macro_named $fine_index_macro]
    set lanes_x0 [microns [[[macro_named $input_buffer0] getBBox] xMax]]
    set fine_x0  [microns [[$fine getBBox] xMin]]
    set fine_x1  [microns [[$fine getBBox] xMax]]
    set rob_x0   [microns [[[macro_named $reorder_macro] getBBox] xMin]]
    if {$lanes_x0 < $fine_x0 && $fine_x1 < $rob_x0} {
        result PASS fine_index_column [format "lanes %.1f um wide, reorder logic %.1f um wide" \
            [expr {$fine_x0 - $lanes_x0}] [expr {$rob_x0 - $fine_x1}]]
    } else {
        result FAIL fine_index_column "the fine index does not stand between the lanes and the reorder logic"
    }
}

if {$role eq "top"} {
    set engines {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $engine_module} {
            lappend engines [$inst getName]
        }
    }
    set engines [lsort -dictionary $engines]
    set columns [expr {$engine_count / 2}]

    # Two rows: the first engines in the south (R0), the rest in the north (MX)
    set faults {}
    if {[llength $engines] != $engine_count} {
        lappend faults "[llength $engines] engines, $engine_count expected"
    }
    set rows {}
    foreach name $engines {
        set inst [$block findInst $name]
        regexp {(\d+)\D*$} $name -> index
        set row [expr {$index < $columns ? "south" : "north"}]
        set expected [expr {$row eq "south" ? "R0" : "MX"}]
        if {[$inst getOrient] ne $expected} {
            lappend faults "$name is [$inst getOrient], expected $expected"
        }
        dict lappend rows $row $inst
    }

    # Channels between the columns, and the spine between the rows
    set widest 0.0
    set row_y {}
    dict for {row insts} $rows {
        set boxes [lsort -real -index 0 [lmap inst $insts { list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]] }]]
        for {set i 1} {$i < [llength $boxes]} {incr i} {
            set channel [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]
            set widest [expr {max($widest, $channel)}]
        }
        set y0 [lmap inst $insts { microns [[$inst getBBox] yMin] }]
        set y1 [lmap inst $insts { microns [[$inst getBBox] yMax] }]
        if {[llength [lsort -unique $y0]] != 1} {
            lappend faults "the $row row is not aligned"
        }
        dict set row_y $row [list [lindex $y0 0] [lindex $y1 0]]
    }
    if {$widest > $max_channel + 0.001} {
        lappend faults [format "widest channel %.2f um, limit %.1f um" $widest $max_channel]
    }
    set spine_width 0.0
    if {[dict exists $row_y south] && [dict exists $row_y north]} {
        set spine_width [expr {[lindex [dict get $row_y north] 0] - [lindex [dict get $row_y south] 1]}]
    }
    if {$spine_width < $spine} {
        lappend faults [format "spine %.2f um, %.1f um expected" $spine_width $spine]
    }
    if {[llength $faults]} {
        result FAIL engine_array [join $faults {, }]
    } else {
        result PASS engine_array [format "%d engines in two rows of %d, south R0, north MX, widest channel %.2f um, spine %.2f um" \
            [llength $engines] $columns $widest $spine_width]
    }

    # Quarters of the engine array's span along the north edge, one for each cluster
    set array_x0 [microns [[[$block findInst [lindex $engines 0]] getBBox] xMin]]
    set array_x1 [microns [[[$block findInst [lindex $engines [expr {$columns - 1}]]] getBBox] xMax]]
    set quarter  [expr {($array_x1 - $array_x0) / 4.0}]

    # A level that puts clk at the array's centre has it below the middle
    # channel
    if {[info exists clock_pin_span]} {
        set west_x1 [microns [[[$block findInst [lindex $engines [expr {$columns / 2 - 1}]]] getBBox] xMax]]
        set east_x0 [microns [[[$block findInst [lindex $engines [expr {$columns / 2}]]] getBBox] xMin]]
        set centre  [expr {($west_x1 + $east_x0) / 2}]
        set box     [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
        set clock_x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
        set text [format "clk at x %.2f um, array centre %.2f um, channel %.2f to %.2f um" $clock_x $centre $west_x1 $east_x0]
        if {abs($clock_x - $centre) <= $clock_pin_span / 2 + 0.001} {
            result PASS clock_pin $text
        } else {
            result FAIL clock_pin $text
        }
    }
}

# Keep-outs: no standard cell within the halo of a macro
set intruders 0
set halo_x [ord::microns_to_dbu [expr {$macro_halo + $pin_side_keepout}]]
set halo_y [ord::microns_to_dbu $macro_halo]
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && $x0 < [$cell xMax] && [$cell yMin] < $y1 && $y0 < [$cell yMax]} {
            incr intruders
        }
    }
}
if {$intruders} {
    result FAIL keep_outs "$intruders standard cells inside macro keep-outs"
} else {
    result PASS keep_outs [format "none inside %.2f um (sides) and %.2f um (ends) of %d macros" \
        [expr {$macro_halo + $pin_side_keepout}] $macro_halo [llength $macros]]
}

# ============================================================
# Pins
# ============================================================
proc pin_edge {bterm} {
    set box [$bterm getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
    set die [$::block getDieArea]
    set gaps [list \
        west  [expr {$x - [microns [$die xMin]]}] \
        east  [expr {[microns [$die xMax]] - $x}] \
        south [expr {$y - [microns [$die yMin]]}] \
        north [expr {[microns [$die yMax]] - $y}]]
    set edge ""
    set least 1e9
    foreach {name gap} $gaps {
        if {$gap < $least} {
            set least $gap
            set edge $name
        }
    }
    list $edge $x
}

# Edge of each signal pin by its name
if {$role eq "engine"} {
    set pin_rules {
        *  north
    }
} else {
    set pin_rules {
        req*          north
        ret*          north
        m_axi_*       south
        clk           south
        rst_n         south
        s_ahb_*       west
        hclk          west
        hresetn       west
        tck           west
        tms           west
        tdi           west
        tdo           west
        trst_n        west
        scan_*        west
        test_mode     west
    }
}

set misplaced {}
set checked 0
set bad_layers {}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] isSpecial]} continue
    lassign [pin_edge $bterm] edge x
    set expected ""
    foreach {pattern rule_edge} $pin_rules {
        if {[string match $pattern $name]} {
            set expected $rule_edge
            break
        }
    }
    if {$expected eq ""} {
        lappend misplaced "$name (no rule)"
        continue
    }
    incr checked
    if {$edge ne $expected} {
        lappend misplaced "$name on $edge"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend bad_layers $name
            }
        }
    }
    # Cluster c's request and return pins in quarter c of the engine array
    if {$role eq "top" && [regexp {^(?:req|ret)(\d)_} $name -> cluster]} {
        set x0 [expr {$array_x0 + $cluster * $quarter}]
        if {$x < $x0 - 0.001 || $x > $x0 + $quarter + 0.001} {
            lappend misplaced "$name outside quarter $cluster of the engine array"
        }
    }
}
if {[llength $misplaced]} {
    result FAIL pin_sides "[llength $misplaced] of $checked pins misplaced, first [lindex $misplaced 0]"
} else {
    result PASS pin_sides "$checked signal pins on their edges"
}

# ============================================================
# Layers
# ============================================================
# Pins and signal wires stay at or under the level's top layer, the flow's
# layer settings agree with it, and the supply pins are on their layer.
set wire_faults 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr wire_faults
        }
    }
}
set flow_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
set layer_faults {}
if {[llength $bad_layers]} {
    lappend layer_faults "[llength $bad_layers] pins above $top_layer"
}
if {$wire_faults} {
    lappend layer_faults "$wire_faults wire shapes above $top_layer"
}
foreach setting [list $flow_top $clock_top] {
    if {[[$tech findLayer $setting] getRoutingLevel] > $top_level} {
        lappend layer_faults "flow routes up to $setting"
    }
}
set supply_faults 0
foreach net {VDD VSS} {
    set found 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq $supply_layer} {
                    set found 1
                }
            }
        }
    }
    if {!$found} {
        lappend layer_faults "no $net pin on $supply_layer"
    }
}
if {[llength $layer_faults]} {
    result FAIL routing_layers [join $layer_faults {, }]
} else {
    result PASS routing_layers "signals up to $top_layer (flow $signal_layers, clock $clock_layers), supply pins on $supply_layer"
}

# ============================================================
# Interface band
# ============================================================
# Engine port registers lie in the band along the interface edge
if {$role eq "engine"} {
    set band_y0 [ord::microns_to_dbu [expr {$core_y1 - $interface_band}]]
    proc port_registers {net depth} {
        set found {}
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && [[$iterm getMTerm] getName] in {D QN}} {
                lappend found $inst
            } elseif {$depth > 0 && [regexp {^(BUF|INV)} [$master getName]]} {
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
    set registers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} continue
        lappend registers {*}[port_registers [$bterm getNet] 6]
    }
    set registers [lsort -unique $registers]
    set outside 0
    set deepest 0.0
    foreach inst $registers {
        if {[[$inst getBBox] yMin] < $band_y0} {
            incr outside
            set deepest [expr {max($deepest, [microns [expr {$band_y0 - [[$inst getBBox] yMin]}]])}]
        }
    }
    if {$outside} {
        result FAIL interface_band [format "%d of %d port registers below the %.1f um band, deepest %.1f um" \
            $outside [llength $registers] $interface_band $deepest]
    } else {
        result PASS interface_band "[llength $registers] port registers in the $interface_band um band"
    }
}

# ============================================================
# Scan chains
# ============================================================
# A chain runs from a scan input through SI pins, and through buffers and
# lockup latches between them, to a scan output. Until the chains are
# stitched no scan input reaches an SI pin.
proc scan_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {$depth > 0 && [regexp {^(BUF|INV|DLL)} $master]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$other getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}
set lengths {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set next [scan_loads [$bterm getNet] 4]
    set length 0
    set seen {}
    while {[llength $next] == 1 && [lindex $next 0] ni $seen} {
        set inst [lindex $next 0]
        lappend seen $inst
        incr length
        set next [scan_loads [[$inst findITerm QN] getNet] 4]
    }
    if {$length} {
        lappend lengths $length
    }
}

# The top brings every engine chain and its own chains to ports
if {$role eq "top"} {
    set scan_ports 0
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            incr scan_ports
        }
    }
    set engine_chains  [lindex [dict get $targets $engine_module] 1]
    set expected_ports [expr {$engine_chains * $engine_count + $chain_count}]
    if {$scan_ports == $expected_ports} {
        result PASS scan_ports "$scan_ports scan outputs, $engine_chains for each of $engine_count engines and $chain_count for the top"
    } else {
        result FAIL scan_ports "$scan_ports scan outputs, $expected_ports expected"
    }
}

if {$scan_flops == 0} {
    result FAIL chains "no scan flop in the layout"
} elseif {![llength $lengths]} {
    result SKIP chains "$scan_flops scan flops, not stitched yet (chains are stitched after the first global placement)"
} else {
    set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
    set spread 0.0
    foreach length $lengths {
        set spread [expr {max($spread, abs($length - $mean) / $mean)}]
    }
    set on_chains [tcl::mathop::+ {*}$lengths]
    set text [format "%d chains (%d expected), %d of %d scan flops, mean %.0f, largest deviation %.1f%% (limit %.0f%%)" \
        [llength $lengths] $chain_count $on_chains $scan_flops $mean [expr {100 * $spread}] [expr {100 * $chain_tolerance}]]
    if {[llength $lengths] == $chain_count && $spread <= $chain_tolerance && $on_chains == $scan_flops} {
        result PASS chains $text
    } else {
        result FAIL chains $text
    }
}

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------
if {$failures} {
    puts "check_floorplan $design: FAIL ($failures)"
    exit 1
}
puts "check_floorplan $design: PASS"
