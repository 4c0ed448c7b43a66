# ============================================================================
# flat_timing.tcl : timing of the whole hierarchy as one design
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set mode        $::env(MODE)
set out_dir     $::env(OUT_DIR)
set top         $::env(TOP)
set partitions  $::env(PARTITIONS)
set failures    {}

# Nets without parasitics, or only in part, above this share of a level's
# nets fail the run.  Times are in ps.
set unannotated_limit_percent 2.0
set worst_paths               10

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
read_verilog $::env(NETLIST_$top)
foreach partition $partitions {
    read_verilog $::env(NETLIST_$partition)
}

# A parent SPEF may leave a partition by its ports only in a hierarchical
# link, so the partitions stay modules under their instances.
link_design -hier $top

# Every partition instance must be linked to its netlist.  Copies after the
# first are renamed by the link (rqc_bank_u_bank1).
set partition_instances {}
foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
        continue
    }
    set reference [get_property $cell ref_name]
    foreach partition $partitions {
        if {$reference eq $partition || [string match ${partition}_* $reference]} {
            lappend partition_instances [list [get_full_name $cell] $partition]
        }
    }
}
foreach partition $partitions {
    set copies [llength [lsearch -all -index 1 -exact $partition_instances $partition]]
    if {$copies == 0} {
        lappend failures "no linked instance of $partition"
    }
}
foreach entry $partition_instances {
    lassign $entry instance partition
    if {[llength [get_cells $instance/*]] == 0} {
        lappend failures "$instance is empty"
    }
}

# Every cell with a function must have a timing view.
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] 1
}
foreach master [dict keys $masters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        continue
    }
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
        lappend failures "cell $master has no timing view"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef_lines {}
if {$::env(SPEF_$top) eq ""} {
    lappend failures "no SPEF for $top"
    lappend spef_lines [format "%-12s %s" $top "none"]
} else {
    read_spef $::env(SPEF_$top)
    lappend spef_lines [format "%-12s %s" $top $::env(SPEF_$top)]
}
foreach entry $partition_instances {
    lassign $entry instance partition
    if {$::env(SPEF_$partition) eq ""} {
        lappend failures "no SPEF for $partition"
        lappend spef_lines [format "%-12s %s" $instance "none"]
        continue
    }
    read_spef -path $instance $::env(SPEF_$partition)
    lappend spef_lines [format "%-12s %s" $instance $::env(SPEF_$partition)]
}

# Drivers without parasitics, and with loads that no resistor reaches, by
# level.  The report lists driver pins under two headings.
proc level_of {name} {
    set head [lindex [split $name /] 0]
    return [expr {$head in $::partition_names ? $head : $::top}]
}
set partition_names [lmap entry $partition_instances {lindex $entry 0}]

sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set levels [concat [list $top] [lmap entry $partition_instances {lindex $entry 0}]]
set nets    [dict create]
set missing [dict create]
set partial [dict create]
foreach level $levels {
    dict set nets $level 0
    dict set missing $level 0
    dict set partial $level 0
}
foreach net [$block getNets] {
    dict incr nets [level_of [$net getName]]
}
set heading ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set heading missing
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        set heading partial
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $heading ne ""} {
        dict incr $heading [level_of $pin]
    } elseif {[string trim $line] ne ""} {
        lappend failures "unread annotation line: $line"
    }
}
set annotation_lines {}
foreach level $levels {
    set share [expr {100.0 * ([dict get $missing $level] + [dict get $partial $level]) /
                     max(1, [dict get $nets $level])}]
    lappend annotation_lines [format "%-12s %8d %10d %10d %8.2f" $level [dict get $nets $level] \
        [dict get $missing $level] [dict get $partial $level] $share]
    if {$share > $unannotated_limit_percent} {
        lappend failures [format "%s: %.2f%% of nets without full parasitics" $level $share]
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every level has its clock tree, so the budgets count from the mean clock
# arrival at the registers of all levels.
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
set setup_tns   [sta::total_negative_slack -max]
set hold_tns    [sta::total_negative_slack -min]
set setup_count [sta::endpoint_violation_count max]
set hold_count  [sta::endpoint_violation_count min]
if {$setup_slack < 0} {
    lappend failures [format "setup slack %.1f ps at %d endpoints" $setup_slack $setup_count]
}
if {$hold_slack < 0} {
    lappend failures [format "hold slack %.1f ps at %d endpoints" $hold_slack $hold_count]
}

# ----------------------------------------------------------------------------
# Clock latency at the registers, by level
# ----------------------------------------------------------------------------
# Early and late arrivals carry the derates.  The spread is taken over late
# arrivals alone, so that it shows the tree and not the derate.
set latency [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_clock_gate]} {
        continue
    }
    set kind [expr {[get_property $cell is_memory] || [get_property $cell is_macro] ? "sram" : "flop"}]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        lappend failures "no clock arrival at [get_full_name $pin]"
        continue
    }
    foreach clock [get_property $pin clocks] {
        set clock_name [get_name $clock]
        foreach level [list [level_of [get_full_name $pin]] all] {
            set key [list $clock_name $kind $level]
            if {![dict exists $latency $key]} {
                dict set latency $key [list 0 1e30 -1e30 1e30 -1e30]
            }
            lassign [dict get $latency $key] count early_min late_max late_min late_top
            dict set latency $key [list [incr count] [expr {min($early_min, $early)}] \
                [expr {max($late_max, $late)}] [expr {min($late_min, $late)}] [expr {max($late_top, $late)}]]
        }
    }
}
set latency_lines {}
set level_order [concat $levels [list all]]
foreach key [lsort -command {apply {{a b} {
    foreach index {0 1} {
        set order [string compare [lindex $a $index] [lindex $b $index]]
        if {$order != 0} {
            return $order
        }
    }
    return [expr {[lsearch $::level_order [lindex $a 2]] - [lsearch $::level_order [lindex $b 2]]}]
}}} [dict keys $latency]] {
    lassign $key clock_name kind level
    lassign [dict get $latency $key] count early_min late_max late_min late_top
    lappend latency_lines [format "%-6s %-5s %-12s %7d %9.1f %9.1f %9.1f" $clock_name $kind $level \
        $count $early_min $late_max [expr {$late_top - $late_min}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set name   flat_${mode}_$corner
set report [open $out_dir/$name.rpt w]
puts $report "Flat timing of $top, mode $mode, corner $corner"
puts $report ""
puts $report "Netlists"
puts $report [format "%-12s %s" $top $::env(NETLIST_$top)]
foreach partition $partitions {
    puts $report [format "%-12s %s" $partition $::env(NETLIST_$partition)]
}
puts $report ""
puts $report "Parasitics"
puts $report [join $spef_lines \n]
puts $report ""
puts $report "Annotation (drivers without parasitics, and with loads not joined)"
puts $report [format "%-12s %8s %10s %10s %8s" level nets none partial share%]
puts $report [join $annotation_lines \n]
puts $report ""
puts $report "Slack (ps)"
puts $report [format "%-6s %10s %12s %10s" check worst total violating]
puts $report [format "%-6s %10.1f %12.1f %10d" setup $setup_slack $setup_tns $setup_count]
puts $report [format "%-6s %10.1f %12.1f %10d" hold $hold_slack $hold_tns $hold_count]
puts $report ""
puts $report "Clock latency at registers (ps): earliest early, latest late, spread of late"
puts $report [format "%-6s %-5s %-12s %7s %9s %9s %9s" clock kind level count min max spread]
puts $report [join $latency_lines \n]
puts $report ""
puts $report "Result"
if {[llength $failures] == 0} {
    puts $report "PASS"
} else {
    foreach failure $failures {
        puts $report "FAIL $failure"
    }
}
puts $report ""
close $report

report_clock_latency -digits 1 >> $out_dir/$name.rpt
report_clock_skew -setup -digits 1 >> $out_dir/$name.rpt
report_clock_skew -hold -digits 1 >> $out_dir/$name.rpt

# worst paths over all groups
foreach {side title} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count $worst_paths \
        -endpoint_path_count 1 -sort_by_slack]
    sta::with_output_to_variable paths {
        sta::report_path_ends [lrange $ends 0 [expr {$worst_paths - 1}]]
    }
    set report [open $out_dir/$name.rpt a]
    puts $report "Worst $worst_paths $title paths"
    puts $report $paths
    close $report
}

# one summary row, with the core clock's latency over all flops
set clock_figures [list "" ""]
if {[dict exists $latency {clk flop all}]} {
    lassign [dict get $latency {clk flop all}] count early_min late_max late_min late_top
    set clock_figures [list [format %.1f $late_max] [format %.1f [expr {$late_top - $late_min}]]]
}
set row [open $out_dir/$name.csv w]
puts $row [join [concat [list $mode $corner [format %.1f $setup_slack] $setup_count \
    [format %.1f $hold_slack] $hold_count] $clock_figures \
    [list [expr {[llength $failures] == 0 ? "pass" : "fail"}]]] ,]
close $row

set report [open $out_dir/$name.rpt]
set text [read $report]
close $report
puts [string range $text 0 [string first "Clock clk" $text]-1]
if {[llength $failures] > 0} {
    error "flat timing: [llength $failures] failures, see $out_dir/$name.rpt"
}
