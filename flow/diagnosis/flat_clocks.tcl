# ============================================================================
# flat_clocks.tcl : clock arrivals of the whole hierarchy, timed flat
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
if {[llength $instances] != 5} {
    error "diagnosis: expected five partition instances, found [llength $instances]"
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
# Arrivals by level
# ----------------------------------------------------------------------------
proc arrival {pin} {
    sta::with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

proc stats {values} {
    set count [llength $values]
    if {$count == 0} {
        return {0 0 0 0 0}
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / $count}]
    set square 0.0
    foreach value $values {
        set square [expr {$square + ($value - $mean) ** 2}]
    }
    set sorted [lsort -real $values]
    return [list $count $mean [lindex $sorted 0] [lindex $sorted end] [expr {sqrt($square / $count)}]]
}

proc level_of {name} {
    set head [lindex [split $name /] 0]
    foreach entry $::instances {
        if {[lindex $entry 0] eq $head} {
            return $head
        }
    }
    return $::top
}

# registers as the port budgets count them: rising-edge registers of clk,
# without clock gates and macros; SRAM clock pins apart
set middles [dict create]
set sram_lines {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_clock_gate]} {
        continue
    }
    set times [arrival $pin]
    if {![llength $times]} {
        continue
    }
    lassign $times early late
    set name [get_full_name $pin]
    set level [level_of $name]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        lappend sram_lines [format "  %-44s %8.1f %8.1f %8.1f" $name $early $late [expr {($early + $late) / 2}]]
        continue
    }
    dict lappend middles $level [expr {($early + $late) / 2}]
    dict lappend middles all [expr {($early + $late) / 2}]
}

# the partition's clock as it enters: the loads of its clk net
proc partition_entry {instance} {
    set found {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend found $pin
        }
    }
    if {![llength $found]} {
        return {}
    }
    return [arrival [lindex $found 0]]
}

set report [open $out_dir/flat_clocks_${revision}_$corner.rpt w]
puts $report "Flat clock arrivals of $top ($revision), corner $corner, ps"
puts $report "middle: halfway between early and late arrival, as the port budgets count"
puts $report ""
puts $report [format "  %-12s %7s %8s %8s %8s %8s" level count mean min max sigma]
foreach level [concat [list $top] [lmap entry $instances {lindex $entry 0}] all] {
    lassign [stats [dict get $middles $level]] count mean low high sigma
    puts $report [format "  %-12s %7d %8.1f %8.1f %8.1f %8.1f" $level $count $mean $low $high $sigma]
}
lassign [stats [dict get $middles $top]] count top_mean
lassign [stats [dict get $middles all]] count all_mean
puts $report ""
puts $report [format "  mean of every register less the top's own mean: %.1f" [expr {$all_mean - $top_mean}]]
puts $report [format "  mean_clock_arrival of the sign-off SDC procedures, flat: %.1f" [mean_clock_arrival clk]]
set reference [lindex [at_mean_arrival clk] end]
lassign [arrival $reference] early late
puts $report [format "  reference pin of the port budgets, flat: %s, early %.1f, late %.1f" [get_full_name $reference] $early $late]
puts $report ""
puts $report "Partition clock at its first cell, and the partition's own insertion"
puts $report [format "  %-12s %8s %8s %8s %10s %12s" instance early late middle registers insertion]
foreach entry $instances {
    lassign $entry instance partition
    set times [partition_entry $instance]
    if {![llength $times]} {
        puts $report [format "  %-12s no clock load found" $instance]
        continue
    }
    lassign $times early late
    set middle [expr {($early + $late) / 2}]
    lassign [stats [dict get $middles $instance]] count mean
    puts $report [format "  %-12s %8.1f %8.1f %8.1f %10.1f %12.1f" $instance $early $late $middle $mean [expr {$mean - $middle}]]
}
puts $report ""
puts $report "SRAM clock pins"
puts $report [format "  %-44s %8s %8s %8s" pin early late middle]
puts $report [join $sram_lines \n]
close $report
puts [exec cat $out_dir/flat_clocks_${revision}_$corner.rpt]
