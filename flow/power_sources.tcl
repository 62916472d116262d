# ============================================================
# power_sources.tcl  Bump pads on the M9 straps as IR sources
# ============================================================

source flow/stage.tcl

# The final database, or the placed one for the early run in CI
set stage [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "final"}]
read_db $results/$stage.odb
set block [ord::get_db_block]

# ------------------------------------------------------------
# Bump array
# ------------------------------------------------------------
# One array at the bump pitch, centred on the outline, VDD where the sum
# of column and row is even
set die     [$block getDieArea]
set width   [ord::dbu_to_microns [$die dx]]
set height  [ord::dbu_to_microns [$die dy]]
set columns [expr {int(floor($width / $bump_pitch))}]
set rows    [expr {int(floor($height / $bump_pitch))}]
set x0      [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set y0      [expr {($height - ($rows - 1) * $bump_pitch) / 2}]

# ------------------------------------------------------------
# Straps of the top layer
# ------------------------------------------------------------
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $bump_layer} continue
            dict lappend straps $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        }
    }
}

# ------------------------------------------------------------
# Pad footprints
# ------------------------------------------------------------
# Each bump feeds its rail's straps where they pass under its pad: points
# on the strap's centre line, a step apart, across the pad
set sources [dict create VDD {} VSS {}]
set bumps   [dict create VDD 0 VSS 0]
set half    [expr {$bump_pad / 2}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set bx  [expr {$x0 + $column * $bump_pitch}]
        set by  [expr {$y0 + $row * $bump_pitch}]
        set fed 0
        foreach strap [dict get $straps $net] {
            lassign $strap sx0 sy0 sx1 sy1
            set cx [expr {($sx0 + $sx1) / 2}]
            if {$cx < $bx - $half || $cx > $bx + $half} continue
            set from [expr {max($sy0, $by - $half)}]
            set to   [expr {min($sy1, $by + $half)}]
            for {set y $from} {$y <= $to} {set y [expr {$y + $bump_point_step}]} {
                dict lappend sources $net [format {["%s", %.3f, %.3f]} $bump_layer $cx $y]
                set fed 1
            }
        }
        if {!$fed} {
            error "power_sources: the $net bump at ($bx, $by) meets no $net strap on $bump_layer"
        }
        dict incr bumps $net
    }
}

set output [open $results/power_sources.toml w]
puts $output "# IR-drop sources of $design, written by flow/power_sources.tcl from the routed layout"
puts $output [format "# %d x %d bumps at %.0f um, %d VDD and %d VSS, each fed as its %.0f um pad on %s" \
    $columns $rows $bump_pitch [dict get $bumps VDD] [dict get $bumps VSS] $bump_pad $bump_layer]
puts $output "\[power\]"
foreach net {VDD VSS} {
    puts $output "sources.$net = \["
    puts $output "    [join [dict get $sources $net] ",\n    "]"
    puts $output "\]"
}
close $output
puts [format "power_sources: %d x %d bumps, %d VDD and %d VSS points" $columns $rows \
    [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]
