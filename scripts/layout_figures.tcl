# ============================================================
# layout_figures.tcl  SLVT share and utilization of a routed level
# ============================================================

set check         $::env(CHECK)
set design        $::env(DESIGN)
set def           $::env(DEF)
set report        $::env(REPORT)
set engine_design $::env(ENGINE_DESIGN)
set top_design    $::env(TOP_DESIGN)

if {$check ni {slvt_share utilization} || $design ni [list $engine_design $top_design]} {
    error "layout_figures: check $check or design $design unknown"
}
if {![file readable $def]} {
    error "layout_figures: DEF $def cannot be read"
}

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------
# The layout tool's hooks have no use here
set ::env(LAYOUT_HOOKS) ""
source flow/libraries.tcl
source flow/$design.cfg.tcl

source scripts/read_layout.tcl
read_layout $def

set block [ord::get_db_block]
if {[$block getName] ne $design} {
    error "layout_figures: $def holds [$block getName], not $design"
}

proc microns {value} {
    ord::dbu_to_microns $value
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# ------------------------------------------------------------
# Instances by LEF class
# ------------------------------------------------------------
# Fill and decap cells are CORE SPACER, taps CORE WELLTAP. Both are left
# out of the cell count; taps stay in the utilization, fill and decap not.
set count(logic)    0
set count(tap)      0
set count(spacer)   0
set count(macro)    0
set area(logic)     0.0
set area(tap)       0.0
set area(spacer)    0.0
set area(macro)     0.0
set excluded(tap)    {}
set excluded(spacer) {}
array set flavours {R 0 L 0 SL 0}
set unplaced 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type eq "CORE_SPACER"} {
        set kind spacer
    } elseif {$type in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        set kind tap
    } elseif {[string match CORE* $type]} {
        set kind logic
    } else {
        error "layout_figures: $name of [$inst getName] has LEF class $type, which no rule covers"
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [master_area $master]}]
    if {$kind in {tap spacer}} {
        lappend excluded($kind) $name
    }
    if {$kind eq "macro"} continue
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {$kind eq "logic"} {
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            error "layout_figures: threshold flavour of $name unknown"
        }
        incr flavours($flavour)
    }
}
if {$count(logic) == 0} {
    error "layout_figures: $def holds no standard cell"
}
if {$unplaced} {
    error "layout_figures: $unplaced standard cells of $def are not placed"
}
# Excluded masters by name, without the flavour
set tap_masters    [lsort -unique [lmap name $excluded(tap) { regsub {_ASAP7_75t_\w+$} $name "" }]]
set spacer_masters [lsort -unique [lmap name $excluded(spacer) { regsub {_ASAP7_75t_\w+$} $name "" }]]

set out [open $report a]
set failed 0

# ============================================================
# SLVT share
# ============================================================
# SLVT cells (*_SL masters) over every standard cell but fill, decap and
# taps, at this level alone: engines count at their own level
if {$check eq "slvt_share"} {
    set limit [expr {double($::env(SLVT_LIMIT))}]
    set share [expr {100.0 * $flavours(SL) / $count(logic)}]
    set failed [expr {$share > $limit}]
    puts $out [format "slvt_share %s: %s %.2f%% SLVT, %d of %d cells, limit %.1f%%" \
        $design [expr {$failed ? "FAIL" : "PASS"}] $share $flavours(SL) $count(logic) $limit]
    puts $out [format "  %-28s %d RVT, %d LVT, %d SLVT" "Cells by flavour" $flavours(R) $flavours(L) $flavours(SL)]
    puts $out [format "  %-28s %d (%s)" "Excluded, fill and decap" $count(spacer) [join $spacer_masters {, }]]
    puts $out [format "  %-28s %d (%s)" "Excluded, taps" $count(tap) [join $tap_masters {, }]]
    puts $out [format "  %-28s %d" "Excluded, macros" $count(macro)]
    puts $out [format "  %-28s %s" "Layout" $def]
}

# ============================================================
# Utilization
# ============================================================
# Standard-cell area (taps, clock tree and repair buffers included, fill
# and decap excluded) over the core area less the macros' own area. The
# keep-outs around the macros count as free area.
if {$check eq "utilization"} {
    set core      [$block getCoreArea]
    set die       [$block getDieArea]
    set core_w    [microns [$core dx]]
    set core_h    [microns [$core dy]]
    set cell_area [expr {$area(logic) + $area(tap)}]
    set free_area [expr {$core_w * $core_h - $area(macro)}]
    set utilization [expr {100.0 * $cell_area / $free_area}]

    # Area of the rows, which stop at the keep-outs, for comparison
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    set site [[lindex [$block getRows] 0] getSite]
    set site_w [microns [$site getWidth]]
    set row_h  [microns [$site getHeight]]

    if {$design eq $engine_design} {
        set target [expr {double($::env(ENGINE_UTILIZATION))}]
        set band   [expr {double($::env(UTILIZATION_BAND))}]
        set least  [expr {$target - $band}]
        if {$utilization > $target} {
            set failed 1
            set verdict [format "FAIL %.2f%%, above the target of %.1f%%" $utilization $target]
        } elseif {$utilization < $least} {
            set failed 1
            set verdict [format "FAIL %.2f%%, below the band of %.1f%% to %.1f%%" $utilization $least $target]
        } else {
            set verdict [format "PASS %.2f%%, within %.1f%% to %.1f%%" $utilization $least $target]
        }
    } else {
        set verdict [format "FIGURE %.2f%%, no target at this level" $utilization]
    }
    puts $out "utilization $design: $verdict"
    puts $out [format "  %-30s %.2f um2, %d cells and %d taps" "Standard-cell area" $cell_area $count(logic) $count(tap)]
    puts $out [format "  %-30s %.2f um2 (%.2f x %.2f um)" "Core area" [expr {$core_w * $core_h}] $core_w $core_h]
    puts $out [format "  %-30s %.2f um2, %d macros, keep-outs not subtracted" "Macro area" $area(macro) $count(macro)]
    puts $out [format "  %-30s %.2f um2" "Core less macros" $free_area]
    puts $out [format "  %-30s %.2f um2, %d cells (%s)" "Excluded, fill and decap" $area(spacer) $count(spacer) [join $spacer_masters {, }]]
    puts $out [format "  %-30s %.2f%% of %.2f um2 of rows, which stop at the keep-outs" "Over the rows" \
        [expr {100.0 * $cell_area / $row_area}] $row_area]
    puts $out [format "  %-30s %s" "Layout" $def]

    # The engine outline that gives the target with the present cells and
    # height, and the top that its engines would need (information)
    if {$design eq $engine_design} {
        set fraction   [expr {$target / 100.0}]
        set sites      [expr {int(ceil(($cell_area / $fraction + $area(macro)) / $core_h / $site_w))}]
        set new_core_w [expr {$sites * $site_w}]
        set margin_w   [expr {[microns [$die dx]] - $core_w}]
        set die_h      [microns [$die dy]]
        set new_die_w  [expr {$new_core_w + $margin_w}]
        puts $out [format "  %-30s %.3f x %.3f um die, %.1f um2" "Present engine" [microns [$die dx]] $die_h \
            [expr {[microns [$die dx]] * $die_h}]]
        puts $out [format "  %-30s %.3f x %.3f um die, %.1f um2 (core %.3f um wide, %.2f%%)" \
            "Engine at $target%" $new_die_w $die_h [expr {$new_die_w * $die_h}] $new_core_w \
            [expr {100.0 * $cell_area / ($new_core_w * $core_h - $area(macro))}]]

        # The top's strips and channels come from its layout settings
        set settings [interp create]
        $settings eval [list set platform $platform]
        $settings eval [list set corner $corner]
        $settings eval [list source flow/$top_design.cfg.tcl]
        foreach name {engine_count west_column channel spine north_strip south_strip east_strip} {
            set top($name) [$settings eval [list set $name]]
        }
        interp delete $settings

        # As the top's floorplan places them: two rows, whole sites and rows
        set columns [expr {$top(engine_count) / 2}]
        set west_x  [expr {ceil($top(west_column) / $site_w) * $site_w}]
        set south_y [expr {ceil($top(south_strip) / $row_h) * $row_h}]
        set north_y [expr {ceil(($south_y + $die_h + $top(spine)) / $row_h) * $row_h}]
        set height  [expr {ceil(($north_y + $die_h + $top(north_strip)) / $row_h) * $row_h}]
        foreach {label engine_w} [list "Top, present engine" [microns [$die dx]] "Top, engine at $target%" $new_die_w] {
            set step  [expr {floor(($engine_w + $top(channel)) / $site_w) * $site_w}]
            set width [expr {ceil(($west_x + ($columns - 1) * $step + $engine_w + $top(east_strip)) / $site_w) * $site_w}]
            puts $out [format "  %-30s %.3f x %.3f um, %.1f um2, ratio %.2f" $label $width $height \
                [expr {$width * $height}] [expr {$width / $height}]]
        }
        puts $out [format "  %-30s %d engines in two rows, west column %.1f um, channels %.1f um, spine %.1f um, strips %.1f (north), %.1f (south), %.1f (east) um" \
            "Top settings" $top(engine_count) $top(west_column) $top(channel) $top(spine) \
            $top(north_strip) $top(south_strip) $top(east_strip)]
    }
}

close $out
if {$failed} {
    exit 1
}
