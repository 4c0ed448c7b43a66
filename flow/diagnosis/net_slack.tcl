# ============================================================================
# net_slack.tcl : setup slack of the top's repaired nets by class
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/diagnosis/annotation.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(LEVEL_DIR)/settings.tcl

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)

read_db $::env(FINAL_DB)
foreach timing_corner $timing_corners {
    read_spef -corner $timing_corner $::env(FINAL_SPEF)
}
check_annotation
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst setup slack at SS through each original net's driver
# ----------------------------------------------------------------------------
# Rows of repair_nets.tcl: class, driver, and the added buffers by kind.
set handle [open $::env(NETS_CSV)]
set header [split [gets $handle] ,]
set rows {}
while {[gets $handle line] >= 0} {
    lappend rows [split $line ,]
}
close $handle
set class_column  [lsearch $header class]
set driver_column [lsearch $header driver]
set hpwl_column   [lsearch $header hpwl_um]
set kind_columns  [lmap kind {rebuffer load_slew max_length wire} {lsearch $header $kind}]

set slacks [dict create]
foreach row $rows {
    set class [lindex $row $class_column]
    if {$class eq "top_internal"} {
        continue
    }
    set buffers 0
    foreach column $kind_columns {
        incr buffers [lindex $row $column]
    }
    if {$buffers == 0} {
        continue
    }
    set driver [lindex $row $driver_column]
    set object [expr {[string first / $driver] < 0 ? [get_ports -quiet $driver] : [sta::find_pin $driver]}]
    if {$object eq ""} {
        continue
    }
    set ends [find_timing_paths -path_delay max -through $object -scene SS -group_path_count 1]
    if {![llength $ends]} {
        continue
    }
    set slack [expr {[[lindex $ends 0] slack] * 1e12}]
    dict lappend slacks $class $slack
    set per_100 [expr {100.0 * $buffers / max(1.0, [lindex $row $hpwl_column])}]
    dict lappend slacks "$class density" $per_100
}

proc quantile {values share} {
    set sorted [lsort -real $values]
    return [format %.1f [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]]
}

set report [open $out_dir/net_slack_$level.rpt w]
puts $report "Setup slack at SS through the drivers of the repaired nets of $level (extracted), ps"
puts $report "buffers per 100 um: repair buffers (not hold) over the half perimeter of the original net"
puts $report [format "  %-19s %6s %8s %8s %8s %12s" class nets min p10 median "buf/100um"]
foreach class {response_broadcast fabric_request south_pins spine test_and_reset linedata other_ports} {
    if {![dict exists $slacks $class]} {
        continue
    }
    set values [dict get $slacks $class]
    puts $report [format "  %-19s %6d %8s %8s %8s %12s" $class [llength $values] [quantile $values 0] \
        [quantile $values 0.1] [quantile $values 0.5] [quantile [dict get $slacks "$class density"] 0.5]]
}
close $report
puts [exec cat $out_dir/net_slack_$level.rpt]
