# ============================================================
# pdn.tcl  Power grid of one level
# ============================================================

set design  $::env(DESIGN)
set results $::env(RESULTS)

source flow/libraries.tcl
source flow/$design.cfg.tcl
set_thread_count $::env(THREADS)

read_db $results/floorplan.odb

# ------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Rails and straps
# ------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------
# Macro supplies
# ------------------------------------------------------------
if {$design eq "wdc_engine"} {
    # The core straps run over the SRAMs and take their M4 bars by vias
    define_pdn_grid -name sram -macro -cells {fakeram_.*} -voltage_domains CORE
    add_pdn_connect -grid sram -layers {M4 M5}
}

if {$design eq "wdc_top"} {
    # M8 and M9 mesh over the whole block, fed from the bumps
    add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
    add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
    add_pdn_connect -grid core -layers {M6 M8} -cut_pitch $stack_cut_pitch
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

    # Engines: via stacks from the mesh through M7 down to their M6 supply pins
    define_pdn_grid -name engines -macro -cells {wdc_engine} -voltage_domains CORE
    add_pdn_connect -grid engines -layers {M6 M8} -cut_pitch $stack_cut_pitch
}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $results/pdn.odb
