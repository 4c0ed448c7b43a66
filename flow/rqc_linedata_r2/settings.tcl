# ============================================================================
# settings.tcl : second revision of rqc_linedata
# ============================================================================
source $::env(FLOW_DIR)/rqc_linedata/settings.tcl

set revision r2

# Cells of the final layout over the core less the SRAMs
set target_utilization 0.48

# At 48% the partition keeps its M6 over the SRAMs.  With the base's 12 um
# band left to the top, the global router left 17 gcell edges short at the
# pin edge of way 0's high SRAM, where the wires between the SRAMs and the
# four data buses cross the SRAMs on M6, and the detailed router stalled
# near 2,500 markers.  Without the band the global route had no edge short.
unset top_band

# The logic columns beside the SRAMs hold 41% of their area in cells (33% in
# the base).  A strip twice as wide spreads the hold buffers away from the
# pin edges, where the SRAM pins leave flat on M2 and M4.
set hold_strip 8.64
