# ============================================================================
# views.tcl : LEF and one corner's Liberty of a routed partition
# ============================================================================
# One corner a session, since with several corners loaded every view takes
# the slow clock-to-output.  The SDC is read with RQC_NO_PORT_DRIVERS set, so
# no input arc carries the delay of the clock port's driver.
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/abstract_lef.tcl
source $::env(LEVEL_DIR)/settings.tcl

read_db   $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc  $::env(SDC)
set_propagated_clock [all_clocks]

set level  $::env(LEVEL)
write_timing_model -library_name ${level}_${corner} $::env(OUT_DIR)/${level}_${corner}.lib

# The registers' mean clock arrival, from which the tree view is made
set handle [open $::env(OUT_DIR)/${level}_${corner}.mean w]
puts $handle [format %.2f [mean_clock_arrival clk]]
close $handle

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
if {$corner eq "SS"} {
    lassign [split $signal_layers -] low_layer high_layer
    block_layers_except_pins $high_layer [top_bands]

    # A larger bloat factor grows the obstructions across the pin notches.
    write_abstract_lef -bloat_factor 1 $::env(OUT_DIR)/$level.lef
}
