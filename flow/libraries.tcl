# ============================================================
# libraries.tcl  Technology, cell and macro views of one corner
# ============================================================

set platform $::env(PLATFORM_DIR)
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# ------------------------------------------------------------
# LEF
# ------------------------------------------------------------
set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# ------------------------------------------------------------
# Liberty, three threshold flavours
# ------------------------------------------------------------
proc cell_libraries {corner} {
    set libs {}
    foreach vt {RVT LVT SLVT} {
        lappend libs \
            $::platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}
set cell_libs [cell_libraries $corner]

# Cells that layout must not add: thin and fractional drives, as in the
# kit's own flow, flops without a scan twin, and scan flops and clock
# gates, which only the RTL and the scan step place.
set dont_use_cells {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
    DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_* DFFLQNx2_ASAP7_75t_* DFFLQNx3_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
}

# The kit's delay cells, which the fractional-drive pattern above also
# bars, are freed for hold repair. They give about 1.7 times the delay of
# a BUFx2 for each unit of area, and most hold repair pads scan paths.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Scan twins of the flops that synthesis may use
set scan_twins {
    DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFLQNx1_ASAP7_75t_R  SDFLx1_ASAP7_75t_R
    DFFLQNx1_ASAP7_75t_L  SDFLx1_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_SL SDFLx1_ASAP7_75t_SL
}

# Cells that the scan and clock stages add
set lockup_cell        DLLx1_ASAP7_75t_R
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_inverter INVx4_ASAP7_75t_R
set scan_out_buffer    BUFx2_ASAP7_75t_R
# Put back by the ECO stage at an input port whose buffer repair took out
set port_buffer        BUFx4_ASAP7_75t_R
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer  BUFx16f_ASAP7_75t_R
set filler_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavour
    }
}

proc read_libraries {} {
    foreach lib [concat $::cell_libs $::macro_libs] {
        read_liberty $lib
    }
}

# Slow and fast corners in one session, for the repair in the tree and
# routing stages
proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [cell_libraries $corner] [macro_libraries $corner]] {
            read_liberty -corner $corner $lib
        }
    }
}

# Options that only the layout tool takes come from its hook file
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
} else {
    proc cts_skew_options {skew} { return {} }
    proc hold_repair_options {} { return {} }
    proc layout_tool_settings {} {}
}
