# ============================================================================
# abstract.tcl : LEF and one corner's Liberty of a placed partition
# ============================================================================
# One corner a session, since with several corners loaded every view takes
# the slow clock-to-output.  The SDC is read with RQC_NO_PORT_DRIVERS set, so
# no input arc carries the delay of the clock port's driver.
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/abstract_lef.tcl
source $::env(LEVEL_DIR)/settings.tcl

read_db  $::env(PLACED_DB)
read_sdc $::env(SDC)
estimate_parasitics -placement

set level  $::env(LEVEL)
set corner $::env(CORNER)
write_timing_model -library_name ${level}_${corner} $::env(OUT_DIR)/${level}_${corner}.lib

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# The partition will route up to its top signal layer, so every layer up to
# it is blocked over the whole die, not only where the placed layout has
# shapes today, except at the pins.
if {$corner eq "SS"} {
    lassign [split $signal_layers -] low_layer high_layer
    block_layers_except_pins $high_layer [top_bands]
    write_abstract_lef -bloat_factor 1 $::env(OUT_DIR)/$level.lef
}
