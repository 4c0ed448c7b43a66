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

# In both layouts the global route was full but had no gcell edge short of
# tracks (135% of what detailed routing can fill in the strip), and timing
# repair on its parasitics, at about -500 ps of setup slack, buffered the
# strip to 351% and 703% with thousands of edges short.  Timing is repaired
# after the detailed route instead.
set route_timing_repair 0
