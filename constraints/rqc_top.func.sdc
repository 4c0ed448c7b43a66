# ============================================================================
# rqc_top.func.sdc : rqc_top constraints in functional mode
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period   1176
set pclk_period  10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The partitions come with slow, typical and fast views, so they take the
# common 5% and not the 10% of a typical-only view.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off, so clock gates follow their enables and scan flops take D.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# Timing views are written with RQC_NO_PORT_DRIVERS set, because the view
# would otherwise carry the driver's delay in every input arc.
if {![info exists ::env(RQC_NO_PORT_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the ideal edge before that.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# CXL.mem channels
set cxl_inputs  [get_ports -filter "direction == input"  {m2s_* s2m_*}]
set cxl_outputs [get_ports -filter "direction == output" {m2s_* s2m_*}]
set_input_delay  {*}$core_edge -max 470 $cxl_inputs
set_input_delay  {*}$core_edge -min 0   $cxl_inputs
set_output_delay {*}$core_edge -max 470 $cxl_outputs
set_output_delay {*}$core_edge -min 0   $cxl_outputs

# Fabric channels
set fabric_inputs  [get_ports -filter "direction == input"  fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay  {*}$core_edge -max 590 $fabric_inputs
set_input_delay  {*}$core_edge -min 0   $fabric_inputs
set_output_delay {*}$core_edge -max 590 $fabric_outputs
set_output_delay {*}$core_edge -min 0   $fabric_outputs

# The sideband has no budget of its own, so it takes the tighter CXL.mem one.
set_output_delay {*}$core_edge -max 470 [get_ports sb_*]
set_output_delay {*}$core_edge -min 0   [get_ports sb_*]

# APB
set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay  {*}$apb_edge -max 4500 $apb_inputs
set_input_delay  {*}$apb_edge -min 0    $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0    $apb_outputs

# Scan ports carry nothing in this mode, but their paths are real. Each
# takes the budget of the interface on its chain's clock: chains 0 to 6
# shift on clk with the CXL.mem budget, chain 7 on pclk with the APB one.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 470  $core_scan_in
set_input_delay  {*}$core_edge -min 0    $core_scan_in
set_output_delay {*}$core_edge -max 470  $core_scan_out
set_output_delay {*}$core_edge -min 0    $core_scan_out
set_input_delay  {*}$apb_edge  -max 4500 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_edge  -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge  -max 4500 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge  -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n asserts asynchronously at its synchronizer, so its delay is bounded
# to one clk period instead of being timed against a clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# rst_n has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# presetn asserts asynchronously at its synchronizer in the APB unit, so it
# is bounded in the same way.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports presetn]

# presetn has no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# APB crossing
# ----------------------------------------------------------------------------
# clk and pclk are asynchronous. The request and acknowledge pass through
# two-flop synchronizers, and address and data stay stable while the request
# is up, so each direction is bounded to one clk period and not timed.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Request, address and data into the core have no hold relation to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Acknowledge and read data toward the APB unit, bounded in the same way.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Acknowledge and read data have no hold relation to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
