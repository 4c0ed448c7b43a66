# ============================================================================
# settings.tcl : second revision of rqc_bank
# ============================================================================
source $::env(FLOW_DIR)/rqc_bank/settings.tcl

set revision r2

# Cells of the final layout over the core less the SRAMs
set target_utilization 0.55
