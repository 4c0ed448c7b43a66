# ============================================================================
# settings.tcl : second revision of rqc_top
# ============================================================================
source $::env(FLOW_DIR)/rqc_top/settings.tcl

set revision r2
