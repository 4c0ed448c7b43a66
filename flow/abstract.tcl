# ============================================================================
# abstract.tcl : LEF and one corner's Liberty of a placed partition
# ============================================================================
# One corner a session, since with several corners loaded every view takes
# the slow clock-to-output.  The SDC is read with RQC_NO_PORT_DRIVERS set, so
# no input arc carries the delay of the clock port's driver.
source $::env(FLOW_DIR)/common/setup.tcl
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
# it is blocked over the whole core, not only where the placed layout has
# shapes today.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set core  [$block getCoreArea]
    lassign [split $signal_layers -] low_layer high_layer
    set high_level [[$tech findLayer $high_layer] getRoutingLevel]
    foreach layer [$tech getLayers] {
        set level_number [$layer getRoutingLevel]
        if {$level_number >= 1 && $level_number <= $high_level} {
            odb::dbObstruction_create $block $layer \
                [$core xMin] [$core yMin] [$core xMax] [$core yMax]
        }
    }
    write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/$level.lef
}
