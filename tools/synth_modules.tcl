# ============================================================
# synth_modules.tcl  Synthesis with the top's units kept apart
# ============================================================

# Each unit keeps its border, so its cells can be counted. Modules below
# a unit are flattened into it.
set_keep_hierarchy $::env(SYNTH_KEEP_MODULES)

source [file join [file dirname [info script]] synth.tcl]

report_cell_usage > $out_dir/synth_modules.rpt
