# ============================================================
# crosstalk.tcl  Crosstalk delay bound of one level
# ============================================================

set design   $::env(DESIGN)
set mode     $::env(SIGNOFF_MODE)
set corner   $::env(CORNER)
set coupling $::env(COUPLING)
set report   $::env(REPORT)

if {![file readable flow/$design.cfg.tcl] || $mode ni {func shift capture mbist} || $corner ni {SS FF}} {
    error "crosstalk: design $design, mode $mode or corner $corner unknown"
}
if {![string is double -strict $coupling] || $coupling < 0} {
    error "crosstalk: coupling factor $coupling is not a number of 0 or more"
}
foreach name {NETLIST SPEF SDC} {
    if {![file readable $::env($name)]} {
        error "crosstalk: $name $::env($name) cannot be read"
    }
}
set started [clock seconds]

# ------------------------------------------------------------
# Coupling capacitors in the SPEF
# ------------------------------------------------------------
# Without two-node *CAP entries every factor would give the extracted
# timing, so such a SPEF stops the session. The extraction lists each
# coupling capacitor under both of its nets.
#
# OpenSTA 3.1.0 takes any nonzero -coupling_reduction_factor as 1.0
# (0.5, 1.0 and 2.0 gave the same slacks), so the coupling capacitors are
# scaled in a copy of the SPEF instead, which is read with them grounded
# as written. The reader sums each net's capacitors and ignores the total
# on its *D_NET line, which the copy keeps as extracted.
set spef_in [open $::env(SPEF)]
set copy [file rootname $report].spef
set spef_out [open $copy w]
set section ""
set names {}
set coupled 0
set coupled_sum 0.0
set grounded_sum 0.0
set probes {}
while {[gets $spef_in line] >= 0} {
    set head [lindex [split $line] 0]
    if {[string index $head 0] eq "*"} {
        set section $head
        switch -- $head {
            *C_UNIT {
                set cap_unit [dict get {PF 1000.0 FF 1.0} [lindex [split $line] 2]]
            }
            *D_NET {
                set net_index [lindex [split $line] 1]
                set net_ground 0.0
                set net_coupled 0.0
            }
            *END {
                # Coupled nets with plain names, for the check after reading
                set name [dict get $names $net_index]
                if {[llength $probes] < 5000 && $net_coupled > 0 && [regexp {^[A-Za-z0-9_]+$} $name]} {
                    lappend probes [list $name [expr {($net_ground + $coupling * $net_coupled) * $cap_unit}]]
                }
            }
            default {
                if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
                    dict set names $index $name
                }
            }
        }
    } elseif {$section eq "*CAP"} {
        set fields [regexp -all -inline {\S+} $line]
        switch [llength $fields] {
            0 {}
            3 {
                set grounded_sum [expr {$grounded_sum + [lindex $fields 2]}]
                set net_ground   [expr {$net_ground + [lindex $fields 2]}]
            }
            4 {
                incr coupled
                set coupled_sum [expr {$coupled_sum + [lindex $fields 3]}]
                set net_coupled [expr {$net_coupled + [lindex $fields 3]}]
                set line "[join [lrange $fields 0 2]] [format %g [expr {$coupling * [lindex $fields 3]}]]"
            }
            default { error "crosstalk: *CAP line not understood: $line" }
        }
    }
    puts $spef_out $line
}
close $spef_in
close $spef_out
if {!$coupled || ![llength $probes]} {
    error "crosstalk: $::env(SPEF) has no coupling capacitors"
}

# ------------------------------------------------------------
# Libraries, netlist and parasitics
# ------------------------------------------------------------
# The top reads each engine as its hand-off timing view of the corner
set ::env(LAYOUT_HOOKS) ""
source flow/libraries.tcl
source flow/$design.cfg.tcl
foreach lib [concat [cell_libraries $corner] [macro_libraries $corner]] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design

# Each coupling capacitor is grounded at its own net. One net's wire
# capacitance must come out as the scaled copy gives it. A port's name
# can't be asked for as a net.
read_spef $copy
file delete $copy
set probe ""
foreach candidate $probes {
    if {[get_ports -quiet [lindex $candidate 0]] eq ""} {
        set probe $candidate
        break
    }
}
if {$probe eq ""} {
    error "crosstalk: no coupled net outside the ports to check the reading on"
}
lassign $probe name expected
with_output_to_variable net_report [list report_net -digits 6 $name]
if {![regexp {Wire capacitance: (?:[0-9.]+-)?([0-9.]+)} $net_report -> wire] || abs($wire - $expected) > 1e-4 * $expected} {
    error "crosstalk: net $name does not read the scaled wire capacitance of $expected fF"
}

# A driver without parasitics is allowed only on a net without a load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "crosstalk: parasitic annotation report not understood"
}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "crosstalk: unannotated driver $name not found in the netlist"
    }
    if {$net ne "" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                                    [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
        error "crosstalk: loaded driver $name has no parasitics"
    }
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------
# After the parasitics, since the port budgets count from the register
# nearest the mean clock arrival as the SDC is read
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ============================================================
# Bound
# ============================================================
# Setup at the slow corner, hold at the fast one
set check [dict get {SS setup FF hold} $corner]
set delay [dict get {SS max FF min} $corner]
set worst [worst_slack -$delay]
if {abs($worst) > 1e6} {
    error "crosstalk: no constrained path found"
}

# Nets of the worst path to each failing endpoint, clock nets included,
# with the number of such paths and the worst slack through each net
set failing 0
set path_limit 100000
set net_paths {}
set net_worst {}
foreach path_end [find_timing_paths -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1 \
                      -slack_max 0 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$slack >= 0} continue
    incr failing
    set path_nets {}
    foreach pin [[$path_end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL}} {
            lappend path_nets [get_full_name $net]
        }
    }
    foreach name [lsort -unique $path_nets] {
        dict incr net_paths $name
        if {![dict exists $net_worst $name]} {
            dict set net_worst $name $slack
        }
    }
}

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------
set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
set summary [format "crosstalk %s %s %s x%s: %s %s WNS %+.1f ps, %d failing endpoints" \
    $design $mode $corner $coupling $verdict $check $worst $failing]

set out [open $report w]
puts $out $summary
puts $out ""
puts $out "Netlist         $::env(NETLIST)"
puts $out "Parasitics      $::env(SPEF), coupling capacitors times $coupling, grounded"
puts $out "Constraints     $::env(SDC), mode $mode"
puts $out [format "Capacitance     %.3f pF to ground, %.3f pF in %d coupling entries" $grounded_sum $coupled_sum $coupled]
puts $out "Annotation      $unannotated drivers without parasitics, all on nets without a load"
if {$failing >= $path_limit} {
    puts $out "Failing paths   more than $path_limit in a path group, the nets of the first $path_limit only"
}
dict for {name count} $net_paths {
    puts $out [format "net %-70s paths %6d  worst %+.1f ps" $name $count [dict get $net_worst $name]]
}
close $out

set paths [file rootname $report].paths
report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end > $paths
report_checks -path_delay $delay -fields {slew cap fanout} -digits 1 >> $paths

# Endpoints for the diagnosis by class: every endpoint within 300 ps of
# failing, and the failing paths pin by pin
report_checks -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1 -slack_max 300 \
    -format end -digits 1 > [file rootname $report].ends
report_checks -path_delay $delay -group_path_count $path_limit -endpoint_path_count 1 -slack_max 0 \
    -fields {cap slew} -format json > [file rootname $report].json

puts $summary
puts [format "crosstalk %s %s %s x%s: %d s" $design $mode $corner $coupling [expr {[clock seconds] - $started}]]
if {$verdict ne "PASS"} {
    exit 1
}
