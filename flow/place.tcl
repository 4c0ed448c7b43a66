# ============================================================================
# place.tcl : placement stage of one level
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/query.tcl
source $::env(LEVEL_DIR)/settings.tcl

read_db $::env(FLOORPLAN_DB)
read_sdc_checked $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# First placement and scan stitch
# ----------------------------------------------------------------------------
# A quick wire-length placement gives the flops' places for the chain order.
global_placement -density $place_density -overflow 0.3
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
# A port that meets plain gates gets a buffer of its own, so that the
# logic outside sees one known load and driver.
buffer_logic_ports $port_buffer

# The fan-out limit gives scan_en and the reset their buffer trees.
set_max_fanout $max_fanout [current_design]
# A level may keep none of the placer's own buffering (place_keep_resize 0).
set keep_words {}
if {[info exists place_keep_resize]} {
    set keep_words [list -keep_resize_below_overflow $place_keep_resize]
}
global_placement -timing_driven -routability_driven -density $place_density {*}$keep_words

# Partial blockages only steer the global placer.  DEF cannot carry one that
# is also soft, and its readers refuse the file.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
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
source $::env(FLOW_DIR)/common/report_placed.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_constraints $::env(OUT_DIR)/constraints.rpt
check_macros
check_supplies $::env(OUT_DIR)
