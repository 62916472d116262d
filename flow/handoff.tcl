# ============================================================
# handoff.tcl  Routed level's LEF and timing view of one corner
# ============================================================
# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output. The SDC sets no driving cell, which the view
# would otherwise count into every arc.

set design  $::env(DESIGN)
set results $::env(RESULTS)

source flow/libraries.tcl
source flow/levels.tcl
source flow/$design.cfg.tcl
set_thread_count $::env(THREADS)

read_db $results/final.odb
read_libraries
set timing_view 1
set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef $results/final.spef
# After the parasitics, since the SDC picks the register nearest the mean
# clock arrival as it is read
read_sdc $sdc_file

file mkdir $results/handoff
write_timing_model -library_name ${design}_$corner $results/handoff/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/handoff/$design.lef
}
