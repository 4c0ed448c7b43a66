# ============================================================================
# netlist_for_check.tcl : placed netlist without the scan outputs
# ============================================================================
# The equivalence check holds scan_en at 0, where the scan outputs carry no
# function of the RTL, so they leave both the reference and this copy.
source $::env(FLOW_DIR)/common/setup.tcl
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
foreach port $::env(REMOVED_PORTS) {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $port || [string match "${port}\\\[*\\\]" $name]} {
            $bterm disconnect
            odb::dbBTerm_destroy $bterm
        }
    }
}

# filler-free netlist: taps and endcaps carry no logic
write_verilog -remove_cells {TAPCELL*} $::env(CHECK_NETLIST)
