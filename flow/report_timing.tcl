# ============================================================
# report_timing.tcl  Placed timing of one level in one mode
# ============================================================

set design  $::env(DESIGN)
set results $::env(RESULTS)
set mode    $::env(SIGNOFF_MODE)

source flow/libraries.tcl
source flow/$design.cfg.tcl
set_thread_count $::env(THREADS)

read_db $results/placed.odb
read_libraries
read_sdc constraints/$design.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set report $results/timing_$mode.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} >> $report
