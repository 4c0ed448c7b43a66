# ============================================================================
# floorplan.tcl : second revision of rqc_linedata
# ============================================================================
source $::env(FLOW_DIR)/rqc_linedata/floorplan.tcl
