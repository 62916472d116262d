# ============================================================
# report_timing.tcl  Timing of one level in one mode and corner
# ============================================================

source flow/stage.tcl
set mode $::env(SIGNOFF_MODE)

# Placed layouts are estimated, routed ones read their extracted SPEF
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "placed"}]
read_db $results/$stage.odb
read_libraries
if {$stage ne "placed"} {
    set ::clock_tree_built 1
}
# The parasitics come before the SDC, whose port budgets count from the
# register nearest the mean clock arrival as the SDC is read
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage eq "final"} {
    read_spef $results/final.spef
    set report $results/timing_routed_${mode}_$corner.rpt
} else {
    estimate_parasitics -placement
    set report $results/timing_$mode.rpt
}
read_sdc $sdc_file

report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} >> $report

# The top's paths from each cluster's ret<c>_ready, its worst paths
if {$role eq "top"} {
    for {set cluster 0} {$cluster < 4} {incr cluster} {
        report_checks -path_delay max -from [get_ports ret${cluster}_ready] -format end >> $report
    }
}

# The engine's paths that its floorplan sets: the lanes' bit-window loop,
# the fine-index read into the offset add, and the input buffers' fill and
# read
if {$role eq "engine"} {
    foreach {name from to} {
        bit_window   *u_lane.window_q*  *u_lane.window_q*
        index_offset u_fine_index.rdata_q* *
        buffer_fill  *                  u_inbuf*.u_macro
        buffer_read  u_inbuf*.rdata_q*  *
    } {
        set options {}
        if {$from ne "*"} { lappend options -from [get_cells $from] }
        if {$to ne "*"}   { lappend options -to [get_cells $to] }
        set file [open $report a]
        puts $file "\nPaths $name"
        close $file
        report_checks -path_delay max {*}$options -group_path_count 3 -format end >> $report
    }
}
