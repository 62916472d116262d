# ============================================================
# floorplan.tcl  Outline, macros, pins and taps of one level
# ============================================================

source flow/stage.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $results/synth.v
link_design $design
read_sdc $sdc_file
source $platform/setRC.tcl

set block   [ord::get_db_block]
set site_w  0.054
set row_h   0.27

# ------------------------------------------------------------
# Instances found by query
# ------------------------------------------------------------
# Macros are found by master class, each role by its name pattern.
proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "floorplan: no macro matches $pattern"
    }
    return $found
}

# Cell area of the netlist, and what the scan twins will add to it
set cell_area   0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_growth [expr {$scan_growth + [ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]] - $area}]
    }
}
puts [format "floorplan: standard-cell area %.1f um2, scan twins add %.1f um2" $cell_area $scan_growth]

# ============================================================
# Engine partition
# ============================================================
if {$role eq "engine"} {

    set fine_index [find_macro $fine_index_macro]
    set reorder    [find_macro $reorder_macro]
    set buffer0    [find_macro $input_buffer0]
    set buffer1    [find_macro $input_buffer1]

    set tall_master  [$fine_index getMaster]
    set short_master [$buffer0 getMaster]
    set macro_w   [ord::dbu_to_microns [$tall_master getWidth]]
    set tall_h    [ord::dbu_to_microns [$tall_master getHeight]]
    set short_h   [ord::dbu_to_microns [$short_master getHeight]]

    # Height: the tall SRAM, or both input buffers stacked, and the interface band
    set core_h [expr {max($tall_h, 2 * $short_h + $macro_stack_gap) + $interface_band}]

    # Width: the placed cells at the target utilization beside the macros
    set macro_area 0.0
    foreach macro [concat $fine_index $reorder $buffer0 $buffer1] {
        set master [$macro getMaster]
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set placed_area [expr {($cell_area + $scan_growth) * $placement_growth}]

    # A level whose width is set to exceed its height by a given amount
    # takes the height that gives the core its area with that width
    if {[info exists width_over_height]} {
        set core_area [expr {$placed_area / $target_utilization + $macro_area}]
        set core_h [expr {max($core_h, (sqrt($width_over_height ** 2 + 4 * $core_area) - $width_over_height) / 2)}]
    }
    set rows   [expr {int(ceil($core_h / $row_h))}]
    set core_w [expr {($placed_area / $target_utilization + $macro_area) / ($rows * $row_h)}]
    set sites  [expr {int(ceil($core_w / $site_w))}]
    puts [format "floorplan: placed cells estimated at %.1f um2, macros %.1f um2" $placed_area $macro_area]

    initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $core_margin
    source $platform/openRoad/make_tracks.tcl

    set core [$block getCoreArea]
    set x0   [ord::dbu_to_microns [$core xMin]]
    set y0   [ord::dbu_to_microns [$core yMin]]
    set x1   [ord::dbu_to_microns [$core xMax]]
    set y1   [ord::dbu_to_microns [$core yMax]]
    puts [format "floorplan: engine core %.2f x %.2f um" [expr {$x1 - $x0}] [expr {$y1 - $y0}]]

    # Input buffers stacked on the west edge, mirrored so their pins face east
    place_macro -macro_name [$buffer0 getName] -location [list $x0 $y0] -orientation MY
    place_macro -macro_name [$buffer1 getName] -location [list $x0 [expr {$y0 + $short_h + $macro_stack_gap}]] -orientation MY

    # Reorder buffer on the east edge, pins facing west to the reorder logic
    set reorder_x [expr {$x1 - $macro_w}]
    place_macro -macro_name [$reorder getName] -location [list $reorder_x $y0] -orientation R0

    # Fine index between the lanes and the reorder logic, pins facing west
    set span_x0    [expr {$x0 + $macro_w}]
    set span       [expr {$reorder_x - $span_x0 - $macro_w}]
    set fine_x     [expr {$span_x0 + round($lane_share * $span / $site_w) * $site_w}]
    place_macro -macro_name [$fine_index getName] -location [list $fine_x $y0] -orientation R0
}

# ============================================================
# Top level
# ============================================================
if {$role eq "top"} {

    set engines {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $engine_module} {
            lappend engines [$inst getName]
        }
    }
    set engines [lsort -dictionary $engines]
    if {[llength $engines] != $engine_count} {
        error "floorplan: [llength $engines] engine instances, $engine_count expected"
    }
    set columns [expr {$engine_count / 2}]
    set engine_master [[$block findInst [lindex $engines 0]] getMaster]
    set engine_w [ord::dbu_to_microns [$engine_master getWidth]]
    set engine_h [ord::dbu_to_microns [$engine_master getHeight]]

    # Engine places: rows start on whole rows, so both orientations stay on
    # track, and columns step by whole sites, so no channel grows past its width
    set south_y [expr {ceil($south_strip / $row_h) * $row_h}]
    set north_y [expr {ceil(($south_y + $engine_h + $spine) / $row_h) * $row_h}]
    set west_x  [expr {ceil($west_column / $site_w) * $site_w}]
    set step    [expr {floor(($engine_w + $channel) / $site_w) * $site_w}]

    # Outline from the engine array, the west column and the edge strips
    set core_w [expr {$west_x + ($columns - 1) * $step + $engine_w + $east_strip}]
    set core_h [expr {$north_y + $engine_h + $north_strip}]
    set sites  [expr {int(ceil($core_w / $site_w))}]
    set rows   [expr {int(ceil($core_h / $row_h))}]

    initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space 0
    source $platform/openRoad/make_tracks.tcl
    puts [format "floorplan: top core %.2f x %.2f um" [expr {$sites * $site_w}] [expr {$rows * $row_h}]]

    # The first row of engines is in the south (R0), the second in the north,
    # mirrored about x so that every interface edge faces the spine
    foreach name $engines {
        regexp {(\d+)\D*$} $name -> index
        set x [expr {$west_x + ($index % $columns) * $step}]
        if {$index < $columns} {
            place_macro -macro_name $name -location [list $x $south_y] -orientation R0
        } else {
            place_macro -macro_name $name -location [list $x $north_y] -orientation MX
        }
    }

    # The four clusters' request and return pins share the north edge over
    # the engine columns, a quarter of the array each, in cluster order
    set array_x0 [ord::dbu_to_microns [[[$block findInst [lindex $engines 0]] getBBox] xMin]]
    set array_x1 [ord::dbu_to_microns [[[$block findInst [lindex $engines [expr {$columns - 1}]]] getBBox] xMax]]
    set quarter  [expr {($array_x1 - $array_x0) / 4.0}]
    foreach cluster {0 1 2 3} {
        set x0 [expr {$array_x0 + $cluster * $quarter}]
        set x1 [expr {$x0 + $quarter}]
        set_io_pin_constraint -region top:$x0-$x1 \
            -pin_names [get_ports [list req${cluster}_* ret${cluster}_*]]
    }

    # A level may take its clock pin at the array's centre, below the middle
    # channel, where the trunk rises to the spine
    if {[info exists clock_pin_span]} {
        set middle  [expr {$columns / 2}]
        set west_x1 [ord::dbu_to_microns [[[$block findInst [lindex $engines [expr {$middle - 1}]]] getBBox] xMax]]
        set east_x0 [ord::dbu_to_microns [[[$block findInst [lindex $engines $middle]] getBBox] xMin]]
        set centre  [expr {($west_x1 + $east_x0) / 2}]
        puts [format "floorplan: clk pin at x %.2f um, between columns %d and %d" $centre [expr {$middle - 1}] $middle]
        set_io_pin_constraint -region bottom:[expr {$centre - $clock_pin_span / 2}]-[expr {$centre + $clock_pin_span / 2}] \
            -pin_names [get_ports clk]
    }
}

# ------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------
set die_w [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_h [ord::dbu_to_microns [[$block getDieArea] dy]]
foreach {edge from to patterns} $pin_groups {
    set edge_length [expr {$edge in {top bottom} ? $die_w : $die_h}]
    set_io_pin_constraint -region $edge:[expr {$from * $edge_length}]-[expr {$to * $edge_length}] \
        -pin_names [get_ports $patterns]
}
# Pins on the north and south edges keep clear of the M5 strap pairs that
# the grid draws there later, with two tracks to spare
set strap_pair [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set clearance  0.1
set excluded   {}
set core_x0   [ord::dbu_to_microns [[$block getCoreArea] xMin]]
for {set x [expr {$core_x0 + $m5_strap_offset}]} {$x < $die_w} {set x [expr {$x + $m5_strap_pitch}]} {
    foreach edge {top bottom} {
        lappend excluded -exclude $edge:[expr {max(0.0, $x - $clearance)}]-[expr {min($die_w, $x + $strap_pair + $clearance)}]
    }
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers {*}$excluded

# ------------------------------------------------------------
# Taps and endcaps
# ------------------------------------------------------------
# Rows stop short of the macros: wider at the sides, where the SRAM pins
# need room for the router to reach them on M4
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [expr {$macro_halo + $pin_side_keepout}] -halo_width_y $macro_halo

write_db $results/floorplan.odb
