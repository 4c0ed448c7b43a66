# ============================================================================
# flat_input_hold.tcl : partition input hold chains, timed flat
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/diagnosis/annotation.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set out_dir    $::env(OUT_DIR)
set top        $::env(TOP)
set partitions $::env(PARTITIONS)
set revision   $::env(REVISION_TAG)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Netlists and parasitics, as the flat timing check reads them
# ----------------------------------------------------------------------------
read_verilog $::env(NETLIST_$top)
foreach partition $partitions {
    read_verilog $::env(NETLIST_$partition)
}
link_design -hier $top

set instances {}
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
        continue
    }
    set reference [get_property $cell ref_name]
    foreach partition $partitions {
        if {$reference eq $partition || [string match ${partition}_* $reference]} {
            lappend instances [list [get_full_name $cell] $partition]
        }
    }
}
read_spef $::env(SPEF_$top)
foreach entry $instances {
    lassign $entry instance partition
    read_spef -path $instance $::env(SPEF_$partition)
}
check_annotation
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Pins behind the partitions' input port chains
# ----------------------------------------------------------------------------
# The partition sessions of hold_chains.tcl list them (class input_port).
proc chain_pins {csv} {
    set handle [open $csv]
    set header [split [gets $handle] ,]
    set load_column  [lsearch $header load]
    set class_column [lsearch $header class]
    set depth_column [lsearch $header depth]
    set found {}
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[lindex $fields $class_column] eq "input_port"} {
            lappend found [list [lindex $fields $load_column] [lindex $fields $depth_column]]
        }
    }
    close $handle
    return $found
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# {slack hold_delay start} of the worst hold path through a pin; hold_delay
# is the delay of the hold buffers on it
proc flat_hold {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        return {}
    }
    set is_data [expr {[get_property $pin direction] eq "input" &&
        ([get_property [get_cells [file dirname $name]] is_sequential] || [get_property [get_cells [file dirname $name]] is_macro])}]
    set words [expr {$is_data ? [list -to $pin] : [list -through $pin]}]
    set ends [find_timing_paths -path_delay min {*}$words -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set path_end [lindex $ends 0]
    set previous ""
    set hold_delay 0.0
    foreach point [$path_end points] {
        set point_name [get_full_name [$point pin]]
        if {$previous ne "" && [regexp {(^|/)hold\d+/Y$} $point_name]} {
            set hold_delay [expr {$hold_delay + [ps [$point arrival]] - [ps [$previous arrival]]}]
        }
        set previous $point
    }
    set start [get_full_name [[lindex [$path_end points] 0] pin]]
    return [list [ps [$path_end slack]] $hold_delay $start]
}

set report [open $out_dir/flat_input_hold_${revision}_$corner.rpt w]
puts $report "Partition input chains timed flat, $top ($revision), corner $corner, ps"
puts $report "without: flat slack less the delay of the hold buffers on the worst path"
puts $report ""
puts $report "depth: hold buffers between each chain's first net and its pin, summed"
puts $report [format "  %-12s %-12s %6s %9s %9s %9s %7s %7s" instance source pins "flat min" "without" median "short" depth]
set rows [open $out_dir/flat_input_hold_${revision}_$corner.csv w]
puts $rows "instance,load,depth,source,start,flat_slack,hold_delay,without"
foreach entry $instances {
    lassign $entry instance partition
    set groups [dict create]
    foreach chain [chain_pins $::env(HOLD_CSV_$partition)] {
        lassign $chain load depth
        set result [flat_hold $instance/$load]
        if {![llength $result]} {
            dict lappend groups untimed [list 0 0 $depth]
            continue
        }
        lassign $result slack hold_delay start
        set source [expr {[string first / $start] < 0 ? "chip_port" : ([lindex [split $start /] 0] in [lmap e $instances {lindex $e 0}] ? "partition" : "top")}]
        set without [expr {$slack - $hold_delay}]
        dict lappend groups $source [list $slack $without $depth]
        puts $rows [join [list $instance $load $depth $source $start [format %.1f $slack] [format %.1f $hold_delay] [format %.1f $without]] ,]
    }
    dict for {source values} $groups {
        if {$source eq "untimed"} {
            puts $report [format "  %-12s %-12s %6d %9s %9s %9s %7s %7s" $instance $source [llength $values] - - - - -]
            continue
        }
        set slacks   [lsort -real [lmap value $values {lindex $value 0}]]
        set withouts [lsort -real [lmap value $values {lindex $value 1}]]
        set buffers 0
        foreach value $values {
            incr buffers [lindex $value 2]
        }
        set short 0
        foreach without $withouts {
            if {$without < 0} {
                incr short
            }
        }
        puts $report [format "  %-12s %-12s %6d %9.1f %9.1f %9.1f %7d %7d" $instance $source [llength $values] \
            [lindex $slacks 0] [lindex $withouts 0] [lindex $withouts [expr {[llength $withouts] / 2}]] $short $buffers]
    }
}
close $rows
close $report
puts [exec cat $out_dir/flat_input_hold_${revision}_$corner.rpt]
