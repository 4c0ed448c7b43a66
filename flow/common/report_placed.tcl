# ============================================================================
# report_placed.tcl : timing, limits and area at placement
# ============================================================================
set reports $::env(OUT_DIR)

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Utilization counts standard cells and taps over the core less the macros.
set block [ord::get_db_block]
set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area  0.0
set macro_area 0.0
set cells      0
set flops      0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    set name [$master getName]
    if {[string match SDFH* $name]} {
        incr scan_flops
    }
    if {[regexp {^(SDF|DFF)} $name]} {
        incr flops
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu2}]
set die  [$block getDieArea]

set summary [open $reports/summary.txt w]
puts $summary [format "%-16s %s" level        $::env(LEVEL)]
puts $summary [format "%-16s %.3f" wns_ns      [expr {min(0, [sta::worst_slack -max]) / 1000.0}]]
puts $summary [format "%-16s %.3f" tns_ns      [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $summary [format "%-16s %.3f" hold_ns     [expr {[sta::worst_slack -min] / 1000.0}]]
puts $summary [format "%-16s %d"   cells       $cells]
puts $summary [format "%-16s %d"   flops       $flops]
puts $summary [format "%-16s %d"   scan_flops  $scan_flops]
puts $summary [format "%-16s %.1f" cell_area   $cell_area]
puts $summary [format "%-16s %.1f" macro_area  $macro_area]
puts $summary [format "%-16s %.1f" core_area   $core_area]
puts $summary [format "%-16s %.3f x %.3f" die_um [expr {[$die dx] / sqrt($dbu2)}] [expr {[$die dy] / sqrt($dbu2)}]]
puts $summary [format "%-16s %.1f" utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $summary
puts [exec cat $reports/summary.txt]
