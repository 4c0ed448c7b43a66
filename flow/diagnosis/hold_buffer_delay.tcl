# ============================================================================
# hold_buffer_delay.tcl : delay of the hold buffers as placed
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/diagnosis/annotation.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(LEVEL_DIR)/settings.tcl

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

read_db $::env(FINAL_DB)
foreach timing_corner $timing_corners {
    read_spef -corner $timing_corner $::env(FINAL_SPEF)
}
check_annotation
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Delay from A to Y of every hold buffer, rise and fall
# ----------------------------------------------------------------------------
# {master corner} -> list of {delay load}
set delays [dict create]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    set input  [sta::find_pin [$inst getName]/A]
    set output [sta::find_pin [$inst getName]/Y]
    set load [expr {[get_property [get_nets -of_objects $output] capacitance] * 1.0}]
    foreach timing_corner $timing_corners {
        sta::with_output_to_variable text {report_dcalc -from $input -to $output -scene $timing_corner -min -digits 3}
        set values {}
        foreach {match value} [regexp -all -inline {Delay = ([-0-9.]+)} $text] {
            lappend values $value
        }
        if {[llength $values] != 2} {
            error "diagnosis: no delay read for [$inst getName] at $timing_corner:\n$text"
        }
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        dict lappend delays "$master $timing_corner" [list [expr {$sum / [llength $values]}] $load]
    }
    incr count
}

set report [open $out_dir/hold_buffer_delay_$level.rpt w]
puts $report "Hold buffers of $level: cell delay from A to Y (mean of rise and fall), ps, and load, fF"
puts $report ""
puts $report [format "  %-20s %-6s %6s %8s %8s %8s %8s" master corner count "median" "p10" "p90" "load"]
foreach key [lsort [dict keys $delays]] {
    lassign $key master timing_corner
    set entries [dict get $delays $key]
    set values [lsort -real [lmap entry $entries {lindex $entry 0}]]
    set loads  [lsort -real [lmap entry $entries {lindex $entry 1}]]
    set size [llength $values]
    puts $report [format "  %-20s %-6s %6d %8.1f %8.1f %8.1f %8.2f" $master $timing_corner $size \
        [lindex $values [expr {$size / 2}]] [lindex $values [expr {$size / 10}]] \
        [lindex $values [expr {$size * 9 / 10}]] [lindex $loads [expr {$size / 2}]]]
}
close $report
puts [exec cat $out_dir/hold_buffer_delay_$level.rpt]
