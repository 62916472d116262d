# ============================================================
# pdn.tcl  Power grid of one level
# ============================================================

source flow/stage.tcl

read_db $results/floorplan.odb

# ------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Rails and straps
# ------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------
# Macro supplies
# ------------------------------------------------------------
if {$role eq "engine"} {
    # The core straps run over the SRAMs and take their M4 bars by vias
    define_pdn_grid -name sram -macro -cells {fakeram_.*} -voltage_domains CORE
    add_pdn_connect -grid sram -layers {M4 M5}
}

if {$role eq "top"} {
    # M7 straps join the M6 straps and pins to the M8 and M9 mesh over the
    # whole block. M6 and M8 both run east to west, so a direct stack would
    # lay M7 along every overlap and close the engine rows to the top's
    # signals, which cross them on M7.
    add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $m7_strap_pitch -offset $m7_strap_offset
    add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
    add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $stack_cut_pitch
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

    # Engines: M7 straps over each engine reach its M6 supply pins, twice as
    # dense as over the top's rows, since each engine draws its whole
    # current through them
    define_pdn_grid -name engines -macro -cells [list $engine_module] -voltage_domains CORE
    add_pdn_stripe -grid engines -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing -pitch $engine_m7_pitch -offset $m7_strap_offset
    add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch $stack_cut_pitch
    add_pdn_connect -grid engines -layers {M7 M8}
}

pdngen

# ------------------------------------------------------------
# Pins clear of the straps
# ------------------------------------------------------------
# Pins were placed before the grid, and a pin on a strap's layer can sit
# on the strap's end at the edge, where no route can leave it. Such a pin
# steps along its edge, a track at a time, until it is two tracks clear
# of every strap and keeps a free track to the other pins.
set block [ord::get_db_block]
set strap_boxes [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict lappend strap_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $bterm]
        }
    }
}

proc clear_of {boxes x0 y0 x1 y1 gap {self ""}} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1 owner
        if {$owner ne "" && $owner eq $self} continue
        if {$x0 < $bx1 + $gap && $bx0 < $x1 + $gap && $y0 < $by1 + $gap && $by0 < $y1 + $gap} {
            return 0
        }
    }
    return 1
}

set die [$block getDieArea]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box   [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set name  [$layer getName]
        if {![dict exists $strap_boxes $name]} continue
        set straps [dict get $strap_boxes $name]
        set gap    [expr {2 * [$layer getPitch]}]
        set pitch  [$layer getPitch]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[clear_of $straps $x0 $y0 $x1 $y1 $gap]} continue

        set along_x [expr {$y0 == [$die yMin] || $y1 == [$die yMax]}]
        set placed 0
        for {set step 1} {$step < 400 && !$placed} {incr step} {
            foreach sign {1 -1} {
                set shift [expr {$sign * $step * [$layer getPitch]}]
                set dx [expr {$along_x ? $shift : 0}]
                set dy [expr {$along_x ? 0 : $shift}]
                set nx0 [expr {$x0 + $dx}]
                set ny0 [expr {$y0 + $dy}]
                set nx1 [expr {$x1 + $dx}]
                set ny1 [expr {$y1 + $dy}]
                if {$nx0 < [$die xMin] || $ny0 < [$die yMin] || $nx1 > [$die xMax] || $ny1 > [$die yMax]} continue
                if {![clear_of $straps $nx0 $ny0 $nx1 $ny1 $gap]} continue
                if {![clear_of [dict get $pin_boxes $name] $nx0 $ny0 $nx1 $ny1 $pitch $bterm]} continue
                odb::dbBPin_destroy $bpin
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer $nx0 $ny0 $nx1 $ny1
                $bpin setPlacementStatus PLACED
                set others [lsearch -all -inline -not -index 4 [dict get $pin_boxes $name] $bterm]
                dict set pin_boxes $name [linsert $others end [list $nx0 $ny0 $nx1 $ny1 $bterm]]
                set placed 1
                incr moved
                break
            }
        }
        if {!$placed} {
            error "pdn: no place clear of the straps for pin [$bterm getName]"
        }
    }
}
puts "pdn: $moved pins moved clear of the straps"

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $results/pdn.odb
