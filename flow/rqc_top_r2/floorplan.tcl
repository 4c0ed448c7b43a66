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

# The spine's soft blockage follows its south edge.
odb::dbBlockage_destroy $spine_blockage
set spine_blockage [soft_keepout $core_margin [expr {$bank_bottom - $spine_height + $spine_trim}] $core_right $bank_bottom]
$spine_blockage setMaxDensity 30
puts [format "second revision: strip %.3f um, spine %.3f um" $south_strip [expr {$spine_height - $spine_trim}]]
