# ============================================================
# final.tcl  Extraction, final reports and sign-off files
# ============================================================

source flow/stage.tcl

open_stage final.odb -tree

set block [ord::get_db_block]

# ------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------
# Fill, decaps and taps carry no logic and stay out of the netlist
write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_R] $results/final.v
write_sdc $results/final.sdc

# ------------------------------------------------------------
# Extraction
# ------------------------------------------------------------
# A level that times on sign-off's extraction writes that one
if {[info exists def_extraction] && $def_extraction} {
    exec env DESIGN=$design DEF=$results/final.def SPEF=$results/final.spef \
        openroad -no_init -no_splash -exit flow/extract.tcl > $results/final_extract.log 2>@1
    read_spef $results/final.spef
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/final.spef
}

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
# The slow corner only: each corner and mode is timed in a session of its
# own from the SPEF (report_timing.tcl)
report_worst_slack -max
report_tns -max
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_limits.rpt

# Utilization: standard cells (clock tree, repair buffers and taps
# included, fill and decaps excluded) over the core less the macros
set cell_area  0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getName] in $filler_cells} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE"} {
        incr cell_count
        if {[string match *_SL [$master getName]]} {
            incr slvt_count
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "final: utilization %.1f%% (cells %.1f um2, core %.1f um2, macros %.1f um2)" \
    [expr {100.0 * $cell_area / ($core_area - $macro_area)}] $cell_area $core_area $macro_area]
puts [format "final: %d cells, %d SLVT (%.1f%%)" $cell_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
