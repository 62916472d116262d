# ============================================================
# flat_timing.tcl  Flat timing of the top and its engines
# ============================================================

set mode          $::env(SIGNOFF_MODE)
set corner        $::env(CORNER)
set report        $::env(REPORT)
set engine_design $::env(ENGINE_DESIGN)
set top_design    $::env(TOP_DESIGN)

if {$mode ni {func shift capture mbist} || $corner ni {SS FF}} {
    error "flat_timing: mode $mode or corner $corner unknown"
}
foreach name {TOP_NETLIST TOP_SPEF ENGINE_NETLIST ENGINE_SPEF TOP_SDC} {
    if {![file readable $::env($name)]} {
        error "flat_timing: $name $::env($name) cannot be read"
    }
}
set started [clock seconds]

# ------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------
# The layout tool's hooks have no use in a timing session
set ::env(LAYOUT_HOOKS) ""
set ::env(CORNER)       $corner
source flow/libraries.tcl
source flow/$engine_design.cfg.tcl

foreach lib [concat [cell_libraries $corner] [macro_libraries $corner]] {
    read_liberty $lib
}

# ------------------------------------------------------------
# Netlists, linked flat
# ------------------------------------------------------------
read_verilog $::env(ENGINE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top_design

set engines [get_cells -filter "ref_name == $engine_design" *]
if {[llength $engines] != $::env(ENGINE_COUNT)} {
    error "flat_timing: the top netlist holds [llength $engines] $engine_design instances, not $::env(ENGINE_COUNT)"
}
set engine_names [lsort -dictionary [lmap engine $engines { get_full_name $engine }]]

# ------------------------------------------------------------
# Parasitics, the engine's for every copy
# ------------------------------------------------------------
read_spef $::env(TOP_SPEF)
foreach name $engine_names {
    read_spef -path $name $::env(ENGINE_SPEF)
}

# A driver without parasitics is allowed only where its net has no load
# (unused outputs such as a half adder's carry)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation \n] {
    set pin_name [string trim $line]
    if {$pin_name eq "" || [string match Found* $pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $pin_name] ne ""} {
        set net [get_nets -quiet $pin_name]
    } else {
        error "flat_timing: unannotated driver $pin_name not found in the netlist"
    }
    set loads 0
    if {$net ne ""} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads} {
        lappend missing $pin_name
    }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat_timing: parasitic annotation report not understood"
}
if {[llength $missing]} {
    error "flat_timing: [llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------
# The top's constraints with the built clock tree. Port budgets count
# from the mean clock arrival over the top's own registers, as sign-off
# counts them with each engine as a block. The engines' clock inputs are
# therefore cut while the SDC measures that mean, and joined again once
# it is read.
set engine_clock_pins {}
foreach name $engine_names {
    set clock_pins [get_pins -quiet -of_objects [get_nets -quiet $name/clk] -filter "direction == input"]
    if {![llength $clock_pins]} {
        error "flat_timing: no cell inside $name is clocked from its clk port"
    }
    lappend engine_clock_pins {*}$clock_pins
}
set_disable_timing $engine_clock_pins
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_disable_timing $engine_clock_pins
set_propagated_clock [all_clocks]

# The engine's own constraints on its inner cells, which the top's SDC
# leaves to the engine: the typical-only SRAMs get twice the derate, and
# mbist holds each BIST controller active
set srams [get_cells -hierarchical -filter "is_memory == 1" *]
if {![llength $srams]} {
    error "flat_timing: no SRAM found in the engines"
}
set sram_cells [get_lib_cells -of_objects $srams]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
if {$mode eq "mbist"} {
    foreach name $engine_names {
        set active [get_pins $name/u_mbist.bist_active_q*/QN]
        if {[llength $active] != 1} {
            error "flat_timing: no single BIST active flop in $name"
        }
        set_case_analysis 0 $active
    }
}

# ============================================================
# Figures
# ============================================================
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing  [sta::endpoint_violation_count min]
foreach figure [list $setup_wns $hold_wns] {
    if {abs($figure) > 1e6} {
        error "flat_timing: no constrained path found"
    }
}

# Worst endpoints inside the engines and in the top's own logic, among the
# 5,000 worst of each path group. An endpoint in several groups counts once.
proc split_worst {delay engine_names} {
    set worst_engine ""
    set worst_top    ""
    set failing_engine 0
    set failing_top    0
    set seen {}
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        set pin   [get_full_name [[$path_end path] pin]]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {[dict exists $seen $pin]} continue
        dict set seen $pin 1
        set in_engine 0
        foreach name $engine_names {
            if {[string first $name/ $pin] == 0} {
                set in_engine 1
            }
        }
        if {$in_engine} {
            if {$worst_engine eq ""} { set worst_engine [list $slack $pin] }
            if {$slack < 0} { incr failing_engine }
        } else {
            if {$worst_top eq ""} { set worst_top [list $slack $pin] }
            if {$slack < 0} { incr failing_top }
        }
    }
    list $worst_engine $worst_top $failing_engine $failing_top
}

set verdict [expr {$setup_wns >= 0 && $hold_wns >= 0 ? "PASS" : "FAIL"}]
set summary [format "flat_timing %s %s: %s setup WNS %+.1f ps TNS %.1f ps (%d endpoints), hold WNS %+.1f ps TNS %.1f ps (%d endpoints)" \
    $mode $corner $verdict $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]

set out [open $report w]
puts $out $summary
puts $out ""
puts $out "Netlists        $::env(TOP_NETLIST) $::env(ENGINE_NETLIST)"
puts $out "Parasitics      $::env(TOP_SPEF), $::env(ENGINE_SPEF) for each engine"
puts $out "Engines         [join $engine_names {, }]"
puts $out "Cells           [llength [get_cells -hierarchical *]] leaf and hierarchical instances"
puts $out "Annotation      $unannotated drivers without parasitics, all on nets without a load"
puts $out "Port budgets    from the mean clock arrival at the top's own registers, [llength $engine_clock_pins] engine clock inputs cut while the SDC was read"
puts $out "Derates         5% on cells and nets (SDC), 10% on the SRAMs ([join [lsort -unique [lmap cell $sram_cells { get_name $cell }]] {, }])"

# Insertion delay at each engine's clock input (its first inner loads)
# and at its registers, late and rising
proc arrival_span {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend values $arrival
        }
    }
    if {![llength $values]} {
        error "flat_timing: no clock arrival at [get_full_name [lindex $pins 0]]"
    }
    set values [lsort -real $values]
    list [lindex $values 0] [lindex $values end] [llength $values]
}
set engine_registers [dict create]
foreach pin [all_registers -clock_pins] {
    set pin_name [get_full_name $pin]
    foreach name $engine_names {
        if {[string first $name/ $pin_name] == 0} {
            dict lappend engine_registers $name $pin
        }
    }
}
puts $out ""
puts $out "Clock insertion delay at the engines, late and rising, in ps"
puts $out [format "  %-24s %9s %9s %9s %9s" Engine "Input" "Reg min" "Reg max" "Registers"]
foreach name $engine_names {
    set inputs [get_pins -quiet -of_objects [get_nets -quiet $name/clk] -filter "direction == input"]
    lassign [arrival_span $inputs] input_min input_max
    if {![dict exists $engine_registers $name]} {
        error "flat_timing: no register found in $name"
    }
    lassign [arrival_span [dict get $engine_registers $name]] register_min register_max register_count
    puts $out [format "  %-24s %9.1f %9.1f %9.1f %9d" $name $input_max $register_min $register_max $register_count]
}
foreach {check delay} {setup max hold min} {
    lassign [split_worst $delay $engine_names] worst_engine worst_top failing_engine failing_top
    foreach {level worst failing} [list engines $worst_engine $failing_engine top $worst_top $failing_top] {
        if {$worst eq ""} {
            puts $out [format "%-15s none among the 5,000 worst endpoints of each group" "$check $level"]
        } else {
            puts $out [format "%-15s worst %+.1f ps at %s, %d failing among the 5,000 worst of each group" "$check $level" {*}$worst $failing]
        }
    }
}
close $out

# ------------------------------------------------------------
# Worst paths
# ------------------------------------------------------------
set paths [file rootname $report].paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $paths
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $paths
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $paths

puts $summary
puts [format "flat_timing %s %s: %d s" $mode $corner [expr {[clock seconds] - $started}]]
if {$verdict ne "PASS"} {
    exit 1
}
