# ============================================================================
# tree_target.tcl : partition clock pins under shifted view insertion
# ============================================================================
set out_dir $::env(OUT_DIR)
set variant $::env(VARIANT)
file mkdir $out_dir/$variant

# ----------------------------------------------------------------------------
# Shifted copies of the views
# ----------------------------------------------------------------------------
# SHIFTS: {master kind corners ps} entries, kind min or max
set shifts [expr {[info exists ::env(SHIFTS)] ? $::env(SHIFTS) : {}}]
set copies {}
foreach view $::env(MACRO_LIBS) {
    foreach timing_corner {SS FF} {
        set source [regsub {_SS\.lib$} $view _${timing_corner}.lib]
        set handle [open $source]
        set text [read $handle]
        close $handle
        foreach shift $shifts {
            lassign $shift master kind corners delta
            if {$timing_corner ni $corners || ![string match ${master}* [file tail $view]]} {
                continue
            }
            set at [string first "timing_type : ${kind}_clock_tree_path" $text]
            if {$at < 0} {
                error "diagnosis: no ${kind}_clock_tree_path in $source"
            }
            foreach table {cell_rise cell_fall} {
                set table_at [string first $table $text $at]
                regexp -start $table_at -indices {values\("([^"]+)"\)} $text -> range
                lassign $range first last
                set values [split [string range $text $first $last] ,]
                set shifted [join [lmap value $values {format %.2f [expr {$value + $delta}]}] ,]
                set text [string replace $text $first $last $shifted]
            }
        }
        set copy $out_dir/$variant/[file tail $source]
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        if {$timing_corner eq "SS"} {
            lappend copies $copy
        }
    }
}
set ::env(MACRO_LIBS) $copies

# ----------------------------------------------------------------------------
# The tree as the flow builds it
# ----------------------------------------------------------------------------
# In memory only: the placed database is read and never written.
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(LEVEL_DIR)/settings.tcl

read_db $::env(PLACED_DB)
read_sdc_checked $::env(SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
build_clock_tree $clock_root_buffer $clock_buffers $clock_max_skew $clock_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

proc middle {pin timing_corner} {
    sta::with_output_to_variable text {report_arrival -scene $timing_corner -digits 3 $pin}
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    return [expr {($early + $late) / 2}]
}

set report [open $out_dir/tree_target_$variant.rpt w]
puts $report "Tree built in memory on [file tail $::env(PLACED_DB)], views shifted: [expr {[llength $shifts] ? $shifts : "none"}]"
foreach timing_corner $timing_corners {
    puts $report [format "%s: mean of the top's registers %.1f" $timing_corner [mean_clock_arrival clk $timing_corner]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [sta::find_pin [$inst getName]/clk]
            puts $report [format "  %-11s %8.1f" [$inst getName] [middle $pin $timing_corner]]
        }
    }
}
close $report
puts [exec cat $out_dir/tree_target_$variant.rpt]
