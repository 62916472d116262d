# ============================================================
# read_layout.tcl  LEF views and DEF of one level
# ============================================================

proc read_layout {def} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_def $def
}
