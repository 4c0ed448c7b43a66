# ============================================================================
# settings.tcl : second revision of rqc_linedata
# ============================================================================
source $::env(FLOW_DIR)/rqc_linedata/settings.tcl

set revision r2

# Cells of the final layout over the core less the SRAMs
set target_utilization 0.48
