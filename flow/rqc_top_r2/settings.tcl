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
# a setup slack of -480 ps, and repair then overfilled it.  At 0.30 the
# layout of release 1.2's netlist and bank views spread the slot-write places
# of the fabric request lanes, 1,280 flops under 16 clock gates, along the
# strip and the spine.  Global route then read 10,772 tracks of overflow, 4,800
# of them along the strip's south edge from x = 200 to 360 um, and detailed
# route ended with 1,882 markers there.  At 0.26 the same netlist routed
# with no marker, where a density of 0.35, a global-route adjustment of 0.10
# and those places held east of the line-data partition did not (run record
# "Equal-mix throughput and the issue-stage mend", section 3).
set place_density    0.26
set route_adjustment 0.15

# The line-data partition moves north by 1.92 um, so the strip beneath it
# grows by that much and the spine shrinks to 10.098 um.  At global route
# the worst cut then takes 63% of the strip's tracks and 64% of the
# spine's, where a strip of 9.024 um took 79% and held 88% of the router's
# markers.
set spine_trim 1.920

# The banks' south edge stands 0.120 um past a multiple of 0.192 um, the
# common period of the M4 and M6 tracks, as in the base (100.344 um).
set bank_track_phase 0.120
