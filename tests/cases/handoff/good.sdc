# ============================================================================
# good.sdc : plain bank constraints, a timing session pass
# ============================================================================
create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 300 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 300 -clock clk [all_outputs]
