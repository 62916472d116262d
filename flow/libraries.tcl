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
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    lappend cell_libs \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# Cells that layout must not add: thin and fractional drives, as in the
# kit's own flow, flops without a scan twin, and scan flops and clock
# gates, which only the RTL and the scan step place.
set dont_use_cells {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
    DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_* DFFLQNx2_ASAP7_75t_* DFFLQNx3_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
}

# Scan twins of the flops that synthesis may use
set scan_twins {
    DFFHQNx1_ASAP7_75t_R  SDFHx1_ASAP7_75t_R
    DFFHQNx1_ASAP7_75t_L  SDFHx1_ASAP7_75t_L
    DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
    DFFLQNx1_ASAP7_75t_R  SDFLx1_ASAP7_75t_R
    DFFLQNx1_ASAP7_75t_L  SDFLx1_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_SL SDFLx1_ASAP7_75t_SL
}

proc read_libraries {} {
    foreach lib [concat $::cell_libs $::macro_libs] {
        read_liberty $lib
    }
}
