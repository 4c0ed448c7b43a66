# ============================================================================
# report_stage.tcl : timing, limits and area after a stage
# ============================================================================
set reports [expr {[info exists report_dir] ? $report_dir : $::env(OUT_DIR)}]
set several [expr {[llength $timing_corners] > 1}]

# Worst slack of one corner in ns; side is -max (setup) or -min (hold).
proc corner_slack {side timing_corner} {
    set scene_words [expr {$::several ? [list -scene $timing_corner] : {}}]
    return [expr {[sta::worst_slack $side {*}$scene_words] / 1000.0}]
}

foreach timing_corner $timing_corners {
    set scene_words [expr {$several ? [list -scene $timing_corner] : {}}]
    report_checks -path_delay max {*}$scene_words -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_$timing_corner.rpt
    report_checks -path_delay min {*}$scene_words -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/hold_$timing_corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
report_clock_skew -digits 1 > $reports/skew.rpt

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Utilization counts standard cells and taps over the core less the macros;
# fill and decap are left out.
set block [ord::get_db_block]
set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu2}]
set die  [$block getDieArea]

set summary [open $reports/summary.txt w]
puts $summary [format "%-16s %s" level $::env(LEVEL)]
foreach timing_corner $timing_corners {
    puts $summary [format "%-16s %.3f" setup_${timing_corner}_ns [corner_slack -max $timing_corner]]
    puts $summary [format "%-16s %.3f" hold_${timing_corner}_ns  [corner_slack -min $timing_corner]]
}
puts $summary [format "%-16s %.3f" tns_ns      [expr {[sta::total_negative_slack -max] / 1000.0}]]
puts $summary [format "%-16s %d"   cells       $cells]
puts $summary [format "%-16s %.1f" cell_area   $cell_area]
puts $summary [format "%-16s %.1f" macro_area  $macro_area]
puts $summary [format "%-16s %.3f x %.3f" die_um [expr {[$die dx] / sqrt($dbu2)}] [expr {[$die dy] / sqrt($dbu2)}]]
puts $summary [format "%-16s %.1f" utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $summary
puts [exec cat $reports/summary.txt]
