# ============================================================
# wdc_engine.sdc  Engine partition constraints for every mode
# ============================================================
# Units are ps and fF.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture mbist}} {
    error "wdc_engine.sdc: unknown mode $mode"
}

# ============================================================
# Clock clk
# ============================================================

set clk_period [dict get {func 1000 shift 10000 capture 1000 mbist 1000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ============================================================
# Derates
# ============================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the margin
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ============================================================
# Test controls
# ============================================================

# Mode        scan_en  BIST enable
# func        0        free
# shift       1        free
# capture     0        free
# mbist       0        1
# The engine reads no test_mode, which only the top's reset synchronizers use.
set_case_analysis [dict get {func 0 shift 1 capture 0 mbist 0} $mode] [get_ports scan_en]

# BIST enable is a scan flop, so capture patterns toggle it and it stays
# free in the other modes.
if {$mode eq "mbist"} {
    # The controller holds the four SRAM multiplexers for the whole run.
    # Its flop (DFFHQNx1, then SDFHx1) has only the inverted output.
    set_case_analysis 0 [get_pins u_mbist.bist_active_q*/QN]
}

# ============================================================
# Port electrical
# ============================================================

# The timing view for the top is written without drivers, which it would
# otherwise count into every arc, the clock's included.
if {[info exists ::timing_view] && $::timing_view} {
    set_input_transition 20 [all_inputs]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ============================================================
# Port budgets
# ============================================================
# Every engine port is registered on both sides, so a path across the
# boundary is split 60% outside and 40% inside the partition. The early
# arrival is the top register's least clock-to-output.

source /opt/signoff/sdc.tcl
set outside     [at_mean_arrival clk]
set outside_max [expr {0.60 * $clk_period}]
set outside_min 50

# Reset from the top's synchronizer
set_input_delay {*}$outside -max $outside_max [get_ports rst_n]
set_input_delay {*}$outside -min $outside_min [get_ports rst_n]

# Dispatch and release
set dispatch_inputs [get_ports {dsp_* rel_beat*}]
set_input_delay {*}$outside -max $outside_max $dispatch_inputs
set_input_delay {*}$outside -min $outside_min $dispatch_inputs

# Fetch requests and read beats
set fetch_inputs [get_ports {fch_ar_pop fch_r_*}]
set_input_delay {*}$outside -max $outside_max $fetch_inputs
set_input_delay {*}$outside -min $outside_min $fetch_inputs

set fetch_outputs [get_ports {fch_ar_valid fch_ar_addr* fch_ar_len* sts_credit}]
set_output_delay {*}$outside -max $outside_max $fetch_outputs
set_output_delay {*}$outside -min 0            $fetch_outputs

# Returned beats and slot state
set return_outputs [get_ports {ret_* sts_done* sts_idle}]
set_output_delay {*}$outside -max $outside_max $return_outputs
set_output_delay {*}$outside -min 0            $return_outputs

# Configuration writes
set_input_delay {*}$outside -max $outside_max [get_ports cfg_*]
set_input_delay {*}$outside -min $outside_min [get_ports cfg_*]

# Memory BIST
set_input_delay  {*}$outside -max $outside_max [get_ports bist_start]
set_input_delay  {*}$outside -min $outside_min [get_ports bist_start]
set_output_delay {*}$outside -max $outside_max [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -min 0            [get_ports {bist_done bist_fail*}]

# Scan chains: in the modes other than shift the chain ends still pass a
# lockup latch to the outputs, so the outside gets a fifth of the period.
# In shift a chain's end leaves its lockup latch on the falling edge, so
# the outside of a scan output gets 40% of the period.
set scan_in_outside  [expr {$mode eq "shift" ? $outside_max : 0.2 * $clk_period}]
set scan_out_outside [expr {$mode eq "shift" ? 0.40 * $clk_period : 0.2 * $clk_period}]
set_input_delay  {*}$outside -max $scan_in_outside  [get_ports scan_in*]
set_input_delay  {*}$outside -min $outside_min      [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_outside [get_ports scan_out*]
set_output_delay {*}$outside -min 0                 [get_ports scan_out*]
