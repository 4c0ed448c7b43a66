# ============================================================================
# settings.tcl : second revision of rqc_top
# ============================================================================
source $::env(FLOW_DIR)/rqc_top/settings.tcl

set revision r2

# With a strip of about 8.8 um against the base's 13.8 um, the placer
# spreads the top's cells further into the south-west and south-east
# regions, and the global router counts more of each layer's tracks.  At a
# density of 0.35 and a quarter of the tracks in hand, the first layout's
# global route read 135% of what detailed routing can fill in the strip and
# a setup slack of -480 ps, and repair then overfilled it.
set place_density    0.30
set route_adjustment 0.15

# The line-data partition moves north by 1.92 um, so the strip beneath it
# grows to 10.944 um and the spine shrinks to 10.08 um.  At global route
# the worst cut then takes 63% of the strip's tracks and 64% of the
# spine's, where a strip of 9.024 um took 79% and held 88% of the router's
# markers.
set spine_trim 1.920

# The banks' south edge stands 0.120 um past a multiple of 0.192 um, the
# common period of the M4 and M6 tracks, as in the base (100.344 um).
set bank_track_phase 0.120
