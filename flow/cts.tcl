# ============================================================================
# cts.tcl : clock tree and timing repair of one level
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/query.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(LEVEL_DIR)/settings.tcl

read_db $::env(PLACED_DB)
read_sdc_checked $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire value (51 ohm/um) is far above M5's, where the
# trunks are routed.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well apart from the registers.  Their clock pins are taken off during the
# build and joined to a register leaf afterwards.
set sram_clock_pins [detach_macro_clock_pins]

build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew

set sram_clock_buffers [attach_to_register_leaves $sram_clock_pins $sram_clock_buffer]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets count from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]

# SRAMs are clocked a little before the registers: it eases hold at their
# inputs and costs only the flop-to-SRAM paths, which have most of a period.
balance_sram_clocks $sram_clock_buffers $sram_clock_target

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------
# Setup at SS, hold at SS and FF.  Hold buffers for the SRAM inputs go into
# the strips kept beside the pin edges.  Every input port needs a few as
# well, since its hold counts from the mean clock arrival.
# The SRAM inputs' nets and the logic cones behind them are held through
# the hold repair: on placement estimates it put 76 hold buffers on a
# bank's SRAM inputs and 266 on rqc_linedata_r2's, whose routed layouts
# needed 5 and 4 (run record "Buffer recovery: first layouts", section 4).
# The routed repair mends their hold on extracted wires.
repair_design
repair_timing -setup -setup_margin $setup_margin
set held_sram_nets [sram_input_nets]
puts "cts: [llength $held_sram_nets] SRAM input nets held through the hold repair"
if {[llength $held_sram_nets] > 0} {
    set_dont_touch $held_sram_nets
}
repair_hold_on_estimates $hold_margin $hold_buffer_percent
if {[llength $held_sram_nets] > 0} {
    unset_dont_touch $held_sram_nets
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set result $::env(OUT_DIR)/$::env(LEVEL)
write_db      $result.odb
write_def     $result.def
write_verilog $result.v

estimate_parasitics -placement
source $::env(FLOW_DIR)/common/report_stage.tcl
report_sram_clocks $::env(OUT_DIR)/sram_clocks.rpt
check_constraints $::env(OUT_DIR)/constraints.rpt
