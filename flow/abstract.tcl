# ============================================================
# abstract.tcl  Engine LEF and timing view of one corner
# ============================================================
# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output. The SDC sets no driving cell, which the view
# would otherwise count into every arc.

source flow/stage.tcl

set timing_view 1
open_stage placed.odb
estimate_parasitics -placement

file mkdir $results/views
write_timing_model -library_name ${design}_$corner $results/views/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
