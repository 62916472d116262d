# ============================================================
# layout_hooks.tcl  Layout options that only laypnr takes
# ============================================================

# Bound on the skew of a clock tree, in the SDC's time unit
proc cts_skew_options {skew} {
    return [list -max_skew $skew]
}

# Repairs add no buffers against switching neighbours, which the sign-off
# timing does not count and which took 13,500 buffers at the top
proc layout_tool_settings {} {
    set_signoff_parts -noise_cures 0
}

# Hold repair pads only the ends under the stage's margin. Without the
# option it also pads ends that meet the margin narrowly, which took 1,058
# buffers in the engine's ECO stage alone.
proc hold_repair_options {} {
    return [list -hold_missed_only]
}
