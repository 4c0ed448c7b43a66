# ============================================================================
# settings.tcl : second revision of rqc_bank
# ============================================================================
source $::env(FLOW_DIR)/rqc_bank/settings.tcl

set revision r2

# Cells of the final layout over the core less the SRAMs
set target_utilization 0.55

# The top of the second revision had a strip of 7.872 um, which its global
# route overfilled (up to 703% after repair).  The banks take the top of
# their window (target plus 1 point), which gives the strip 1 um more.
set target_utilization 0.56
