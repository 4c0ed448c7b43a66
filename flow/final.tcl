# ============================================================================
# final.tcl : fill, antenna check, parasitics and final timing
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(LEVEL_DIR)/settings.tcl

read_db $::env(ROUTED_DB)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fillers of every threshold in use, since each row gap takes the implant
# of its neighbours.
set fill_cells {}
foreach vt $vt_list {
    foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${base}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The ASAP7 technology LEF carries no antenna rules, so this check cannot
# find anything here.  It stays in the flow for a kit that has them.
set antenna_violations [check_antennas -report_file $::env(OUT_DIR)/antenna.rpt]
if {$antenna_violations > 0} {
    error "check: $antenna_violations antenna violations, see $::env(OUT_DIR)/antenna.rpt"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# Written before the extraction, which drops the router's patches.
set result $::env(OUT_DIR)/$::env(LEVEL)
write_db      $result.odb
write_def     $result.def
write_verilog $result.v

# ----------------------------------------------------------------------------
# Parasitics and final timing
# ----------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, read for both corners.  The route
# stage stops on every router marker, so this stage meets shorts only when
# it is run by hand over a failed route.  Extraction then keeps its result,
# and the timing of the nets in the markers is approximate.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $result.spef
read_spef $result.spef

set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/report_stage.tcl
check_constraints $::env(OUT_DIR)/constraints.rpt
check_supplies $::env(OUT_DIR)
