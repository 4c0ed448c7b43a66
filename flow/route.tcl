# ============================================================================
# route.tcl : global and detailed routing of one level
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(LEVEL_DIR)/settings.tcl

read_db $::env(CTS_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# No overflow is accepted, so a crowded layout stops here, unless the
# level keeps tracks in hand and lets the detailed router judge.
set global_dir $::env(OUT_DIR)/global
file mkdir $global_dir
set congestion_words {}
if {[info exists route_adjustment]} {
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    lappend congestion_words -allow_congestion
}
global_route -congestion_report_file $global_dir/congestion.rpt -verbose {*}$congestion_words

estimate_parasitics -global_routing
set report_dir $global_dir
source $::env(FLOW_DIR)/common/report_stage.tcl
write_db $global_dir/$::env(LEVEL).odb

# Repair on the routes' parasitics, then route the touched nets again.
# Where the routed repair mends hold, hold waits for the extracted wires:
# on these estimates the top's registers were clocked 82 ps later at FF
# than extraction gives, against 50 ps at rqc_linedata's pin, so every wide
# output took four buffers that the routed layout did not need.  The setup
# repair still pads a few ends for hold on its own.
global_route -start_incremental
if {![info exists route_design_repair] || $route_design_repair} {
    repair_design
}
if {![info exists route_timing_repair] || $route_timing_repair} {
    repair_timing -setup -setup_margin $setup_margin
    if {[hold_repair_on_global_routes]} {
        repair_timing -hold -hold_margin $hold_margin
    }
}
detailed_placement
global_route -end_incremental -congestion_report_file $global_dir/congestion_repaired.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc $::env(OUT_DIR)/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

set result $::env(OUT_DIR)/$::env(LEVEL)
write_db $result.odb

# Slew and timing repair on the routed wires' own parasitics: the design
# repair before the detailed route left slew misses on single pins, up to
# 487 ps against 320 ps at SS on the line-data partition's first pass.
repair_after_route $setup_margin $hold_margin
write_db $result.odb

# The count of markers left decides the stage, after the results are
# written.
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

estimate_parasitics -global_routing
unset report_dir
source $::env(FLOW_DIR)/common/report_stage.tcl
detailed_route -check_only -output_drc $::env(OUT_DIR)/route_drc.rpt
puts "route: $violations violations left"
if {$violations > 0} {
    error "check: $violations routing violations left, see $::env(OUT_DIR)/route_drc.rpt"
}
