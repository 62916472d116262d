# ============================================================
# abstract.tcl  Engine LEF and timing view of one corner
# ============================================================
# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output. The SDC sets no driving cell, which the view
# would otherwise count into every arc.

set design  $::env(DESIGN)
set results $::env(RESULTS)

source flow/libraries.tcl
source flow/$design.cfg.tcl
set_thread_count $::env(THREADS)

read_db $results/placed.odb
read_libraries
set timing_view 1
read_sdc constraints/$design.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

file mkdir $results/views
write_timing_model -library_name ${design}_$corner $results/views/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
