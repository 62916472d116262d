# ============================================================
# synth.tcl  Synthesis of one hardened level with gatesyn
# ============================================================

set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set sources   $::env(SYNTH_SOURCES)
set sdc       $::env(SYNTH_SDC)
set threads   $::env(SYNTH_THREADS)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $threads

# ------------------------------------------------------------
# Libraries at SS
# ------------------------------------------------------------
# The first file sets the time unit (ps), so the macros come last.
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro_lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $macro_lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Flops map to DFFHQNx1 and DFFLQNx1 only, whose scan twins are SDFHx1 and SDFLx1.
# Thin and fractional drives are barred as in the kit's own flow.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
    DFFHQNx2_ASAP7_75t_* DFFHQNx3_ASAP7_75t_* DFFLQNx2_ASAP7_75t_* DFFLQNx3_ASAP7_75t_*
    SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*
}

# Extra leakage price keeps SLVT under the specification's 25% share
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

# Registers keep their names and count, so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------
# Build and write
# ------------------------------------------------------------
synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt

write_netlist $out_dir/synth.v
