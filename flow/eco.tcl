# ============================================================================
# eco.tcl : scan shift repair on the routed database
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(LEVEL_DIR)/settings.tcl

read_db $::env(ROUTED_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# Earlier stages repair the functional mode only.  In shift mode the tester
# releases the resets at the mean clock arrival, while the bypassed reset
# synchronizers are clocked later, so their removal checks need delay.
set ::clock_tree_built 1
read_sdc_checked $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
repair_hold_after_route $hold_margin

set result $::env(OUT_DIR)/$::env(LEVEL)
write_db $result.odb

set violations [routing_violations $::env(OUT_DIR)/route_drc.rpt]
if {![string is integer -strict $violations]} {
    error "check: the router's violation count cannot be read ($violations)"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      $result.odb
write_def     $result.def
write_verilog $result.v

# Figures of shift mode.  Constraints add up within a session, so the
# functional mode is timed again by the final stage.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
source $::env(FLOW_DIR)/common/report_stage.tcl
puts "eco: $violations violations left"
if {$violations > 0} {
    error "check: $violations routing violations left, see $::env(OUT_DIR)/route_drc.rpt"
}
