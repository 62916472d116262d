# ============================================================
# layout_hooks.tcl  Layout options that only laypnr takes
# ============================================================

# Bound on the skew of a clock tree, in the SDC's time unit
proc cts_skew_options {skew} {
    return [list -max_skew $skew]
}
