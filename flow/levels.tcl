# ============================================================
# levels.tcl  Role, constraints and engine of each level
# ============================================================

# Release 2.0's levels take the constraints of release 1.x, whose ports
# and clocks they keep
set level_settings {
    wdc_engine  {engine wdc_engine wdc_engine}
    wdc_top     {top    wdc_top    wdc_engine}
    wdc8_engine {engine wdc_engine wdc8_engine}
    wdc8_top    {top    wdc_top    wdc8_engine}
}
if {![dict exists $level_settings $design]} {
    error "levels: unknown level $design"
}
lassign [dict get $level_settings $design] role constraints_name engine_module
set sdc_file constraints/$constraints_name.sdc
