# ============================================================================
# annotation.tcl : stop when a SPEF does not fit the design
# ============================================================================

# Drivers without parasitics, or only in part, over this share of the
# design's nets mean that the SPEF belongs to another layout.
proc check_annotation {{limit_percent 2.0}} {
    sta::with_output_to_variable text {report_parasitic_annotation}
    set missing 0
    set partial 0
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "diagnosis: the parasitic annotation report cannot be read:\n$text"
    }
    set nets [llength [[ord::get_db_block] getNets]]
    set share [expr {100.0 * ($missing + $partial) / max(1, $nets)}]
    puts [format "diagnosis: %d of %d nets without full parasitics (%.2f%%)" [expr {$missing + $partial}] $nets $share]
    if {$share > $limit_percent} {
        error [format "diagnosis: %.2f%% of nets lack parasitics, so the SPEF does not fit the design" $share]
    }
}
