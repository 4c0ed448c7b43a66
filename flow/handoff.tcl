# ============================================================================
# handoff.tcl : hand-off netlist, SDC and shift views of a level
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

read_db   $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc  $::env(SDC)
set_propagated_clock [all_clocks]

set level $::env(LEVEL)
set mode  $::env(MODE)

# Timing and simulation read no physical-only cell, and the kit gives those
# no Liberty view.
if {[info exists ::env(OUT_NETLIST)]} {
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(OUT_NETLIST)
}

# The SDC is written from the layout's own session, so each port budget
# names the register that holds this layout's mean clock arrival, and no
# file or setting of the flow is left in it.
if {[info exists ::env(OUT_SDC)]} {
    write_sdc -no_timestamp $::env(OUT_SDC)
}

if {[info exists ::env(OUT_LIB)]} {
    write_timing_model -library_name ${level}_${mode}_${corner} $::env(OUT_LIB)
}
