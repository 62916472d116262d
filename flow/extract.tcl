# ============================================================
# extract.tcl  Parasitics of a routed DEF, as sign-off extracts
# ============================================================

set design $::env(DESIGN)
set corner SS
set ::env(LAYOUT_HOOKS) ""
source flow/libraries.tcl
source flow/$design.cfg.tcl
source scripts/read_layout.tcl

read_layout $::env(DEF)

# The cut layers take the platform's via resistances, which the
# technology LEF leaves out. The layout tool's own extraction read up to
# 14% more capacitance on some nets and timed paths up to 62 ps apart
# from sign-off (run 024).
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
    if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kilohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kilohms}]
    }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
