# ============================================================================
# floorplan.tcl : second revision of rqc_top
# ============================================================================
source $::env(FLOW_DIR)/rqc_top/floorplan.tcl

# ----------------------------------------------------------------------------
# Spine and strip
# ----------------------------------------------------------------------------
# The line-data partition moves north by spine_trim, which the strip gains
# and the spine gives up.  The step is a multiple of 0.192 um, so that the
# partition's west pins stay on the top's tracks.
if {abs($spine_trim / 0.192 - round($spine_trim / 0.192)) > 1e-6} {
    error "spine trim of $spine_trim um is off the 0.192 um grid"
}
set south_strip [expr {$south_strip + $spine_trim}]
$linedata setPlacementStatus PLACED
place_macro -macro_name [$linedata getName] -location [list $linedata_x $south_strip] -orientation R0 -exact
$linedata setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Bank row
# ----------------------------------------------------------------------------
# The banks rise by less than 0.192 um, so that their south edge keeps the
# base's place between the top's M4 and M6 tracks.  Some bank pins on M5
# have a bank wire of another net 0.024 um beside them, from 0.037 um above
# the edge.  At the base's place the router ends the top's M5 wires into
# them below that wire.  At 91.494 um it landed many from M6 or M4 instead,
# which the bank blocks at its edge.
set bank_lift [expr {fmod($bank_track_phase - fmod($bank_bottom, 0.192) + 0.192, 0.192)}]
set bank_bottom [expr {$bank_bottom + $bank_lift}]
foreach bank $banks {
    set bank_x [expr {[lindex [$bank getLocation] 0] / double($dbu)}]
    $bank setPlacementStatus PLACED
    place_macro -macro_name [$bank getName] -location [list $bank_x $bank_bottom] -orientation R0 -exact
    $bank setPlacementStatus FIRM
}

# The spine's soft blockage follows its edges.
set spine_bottom [expr {$south_strip + $linedata_height}]
odb::dbBlockage_destroy $spine_blockage
set spine_blockage [soft_keepout $core_margin $spine_bottom $core_right $bank_bottom]
$spine_blockage setMaxDensity 30
puts [format "second revision: strip %.3f um, spine %.3f um, banks at %.3f um" \
    $south_strip [expr {$bank_bottom - $spine_bottom}] $bank_bottom]
