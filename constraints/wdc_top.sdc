# ============================================================
# wdc_top.sdc  Top level constraints for every mode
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
    error "wdc_top.sdc: unknown mode $mode"
}

# ============================================================
# Clocks
# ============================================================

# clk: request, return and AXI ports, engines
set clk_period [dict get {func 1000 shift 10000 capture 1000 mbist 1000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# hclk: AHB-Lite slave; in shift the tester drives it in phase with clk
set hclk_period [dict get {func 2500 shift 10000 capture 2500 mbist 2500} $mode]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  10 [get_clocks hclk]

# tck: JTAG
set tck_period 20000
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 75 [get_clocks tck]
set_clock_uncertainty -hold  10 [get_clocks tck]

# ============================================================
# Derates
# ============================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================
# Test controls
# ============================================================

# Mode        scan_en  test_mode
# func        0        0
# shift       1        1
# capture     0        1
# mbist       0        0
# The BIST enable flops lie inside the engines, whose own constraints
# hold them in mbist.
set_case_analysis [dict get {func 0 shift 1 capture 0 mbist 0} $mode] [get_ports scan_en]
set_case_analysis [dict get {func 0 shift 1 capture 1 mbist 0} $mode] [get_ports test_mode]

# The tester holds both resets high through launch and capture
if {$mode eq "capture"} {
    set_case_analysis 1 [get_ports {rst_n hresetn}]
}

# ============================================================
# Clock crossings
# ============================================================
# The three clocks are asynchronous, and every crossing goes through a
# synchronizer or a handshake. Its paths are bounded to one clk period
# rather than removed, and hold is not checked. No path runs between
# hclk and tck.

if {$mode ne "shift"} {
    # clk and hclk: configuration crossing (in shift the tester runs both
    # in phase, and chain paths between them go through lockup latches)
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
    set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
}

# clk and tck: BIST start and status
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# ============================================================
# Port electrical
# ============================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ============================================================
# Port budgets
# ============================================================
# Budgets count from the mean clock arrival at the registers

source /opt/signoff/sdc.tcl
set outside_clk  [at_mean_arrival clk]
set outside_hclk [at_mean_arrival hclk]
set outside_tck  [at_mean_arrival tck]

# Request ports
set request_inputs  [get_ports {req*_valid req*_tile*}]
set request_outputs [get_ports {req*_ready}]
set_input_delay  {*}$outside_clk -max 500 $request_inputs
set_input_delay  {*}$outside_clk -min 0   $request_inputs
set_output_delay {*}$outside_clk -max 500 $request_outputs
set_output_delay {*}$outside_clk -min 0   $request_outputs

# Return ports
set return_inputs  [get_ports {ret*_ready}]
set return_outputs [get_ports {ret*_valid ret*_data* ret*_last ret*_err}]
set_input_delay  {*}$outside_clk -max 500 $return_inputs
set_input_delay  {*}$outside_clk -min 0   $return_inputs
set_output_delay {*}$outside_clk -max 500 $return_outputs
set_output_delay {*}$outside_clk -min 0   $return_outputs

# AXI read master
set axi_inputs  [get_ports {m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arcache* m_axi_arprot* m_axi_arvalid m_axi_rready}]
set_input_delay  {*}$outside_clk -max 400 $axi_inputs
set_input_delay  {*}$outside_clk -min 0   $axi_inputs
set_output_delay {*}$outside_clk -max 400 $axi_outputs
set_output_delay {*}$outside_clk -min 0   $axi_outputs

# AHB-Lite slave
set ahb_inputs  [get_ports {s_ahb_hsel s_ahb_haddr* s_ahb_htrans* s_ahb_hwrite s_ahb_hsize* s_ahb_hburst* s_ahb_hprot* s_ahb_hwdata* s_ahb_hready}]
set ahb_outputs [get_ports {s_ahb_hreadyout s_ahb_hrdata* s_ahb_hresp}]
set_input_delay  {*}$outside_hclk -max 1100 $ahb_inputs
set_input_delay  {*}$outside_hclk -min 0    $ahb_inputs
set_output_delay {*}$outside_hclk -max 1100 $ahb_outputs
set_output_delay {*}$outside_hclk -min 0    $ahb_outputs

# JTAG: the tester launches TMS and TDI on the falling edge, and TDO
# leaves the TAP on the falling edge, half a period before it is sampled
set_input_delay  {*}$outside_tck -max 10000 [get_ports {tms tdi}]
set_input_delay  {*}$outside_tck -min 10000 [get_ports {tms tdi}]
set_output_delay {*}$outside_tck -max 5000  [get_ports tdo]
set_output_delay {*}$outside_tck -min 0     [get_ports tdo]

# Scan chains: the specification's 4 ns in shift. In the other modes the
# chain ends still pass a lockup latch to the outputs, which get a fifth
# of the period.
set scan_budget [expr {$mode eq "shift" ? 4000 : 0.2 * $clk_period}]
set_input_delay  {*}$outside_clk -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$outside_clk -min 0            [get_ports scan_in*]
set_output_delay {*}$outside_clk -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside_clk -min 0            [get_ports scan_out*]

if {$mode ne "shift"} {
    # The tester strobes scan_out only in shift, and its first strobe after
    # a capture edge comes one shift period (ten clk periods) later, so
    # the chain ends have ten cycles to reach the ports outside shift.
    # Hold stays at the launch edge. The top's scan shift bench asserts
    # this strobe timing (SCAN STROBE in scan_shift_checker).
    set_multicycle_path -setup 10 -to [get_ports scan_out*]
    set_multicycle_path -hold 9 -to [get_ports scan_out*]
}

# ============================================================
# Resets
# ============================================================
# rst_n, hresetn and trst_n are asserted at any time and released through
# synchronizers (the TAP is cleared directly), so every path from them is
# bounded to one clk period without a hold check. In shift the tester
# drives the bypassed rst_n and hresetn in step with clk and hclk.
if {$mode eq "shift"} {
    set_input_delay {*}$outside_clk  -max 4000 [get_ports rst_n]
    set_input_delay {*}$outside_clk  -min 0    [get_ports rst_n]
    set_input_delay {*}$outside_hclk -max 4000 [get_ports hresetn]
    set_input_delay {*}$outside_hclk -min 0    [get_ports hresetn]
    set async_resets [get_ports trst_n]
} else {
    set async_resets [get_ports {rst_n hresetn trst_n}]
}
set_max_delay 1000 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets
