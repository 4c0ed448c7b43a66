# ============================================================================
# rqc_linedata.func.sdc : rqc_linedata constraints in functional mode
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set clk_period  1176

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The payload SRAMs have only a typical view, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off, so clock gates follow their enables and scan flops take D.
set_case_analysis 0 [get_ports scan_en]

# Functional mode holds test_mode low.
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

# Every port is registered inside the partition. The spine between two
# partition registers leaves each side 700 ps outside, about 60% of the
# clk period.
set partition_inputs  [all_inputs -no_clocks]
set partition_outputs [all_outputs]
set_input_delay  {*}$core_edge -max 700 $partition_inputs
set_input_delay  {*}$core_edge -min 0   $partition_inputs
set_output_delay {*}$core_edge -max 700 $partition_outputs
set_output_delay {*}$core_edge -min 0   $partition_outputs
