# ============================================================================
# unknown_command.sdc : a command of another flow, a fail
# ============================================================================
create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [get_clocks clk]
source /nonexistent/sdc_helper.tcl
set core_edge [at_mean_arrival clk]
