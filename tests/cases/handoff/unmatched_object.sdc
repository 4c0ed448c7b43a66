# ============================================================================
# unmatched_object.sdc : a port that the bank lacks, a fail
# ============================================================================
create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 300 -clock clk [get_ports no_such_port]
