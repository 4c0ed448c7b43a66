# ============================================================================
# clock_tree.tcl : clock arrivals at a top's registers and partitions
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/diagnosis/annotation.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(LEVEL_DIR)/settings.tcl

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set tag     $::env(TAG)
file mkdir $out_dir

read_db $::env(DB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach timing_corner $timing_corners {
        read_spef -corner $timing_corner $::env(SPEF)
    }
    check_annotation
    set parasitics "extracted ([file tail $::env(SPEF)])"
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -clock -layer M5
    estimate_parasitics -global_routing
    set parasitics "global route estimate"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires as M5"
}
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# {early late} of the rising clk edge at a pin, from report_arrival
proc arrival {pin timing_corner} {
    sta::with_output_to_variable text {report_arrival -scene $timing_corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

proc stats {values} {
    set count [llength $values]
    if {$count == 0} {
        return {0 - - - -}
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

# The top's own registers as the port budgets count them: rising-edge
# registers of clk, without macros and clock gates.
set register_pins {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
        continue
    }
    lappend register_pins $pin
}

set partition_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [sta::is_clock $pin] && [[$iterm getMTerm] getName] eq "clk"} {
            lappend partition_pins [list [$inst getName] [[$inst getMaster] getName] $pin]
        }
    }
}

# ----------------------------------------------------------------------------
# Insertion delay of each partition's view
# ----------------------------------------------------------------------------
# {min max} of the clk pin's clock_tree_path tables for a rising edge at
# the given slew, read from the corner's Liberty file.
proc view_insertion {master timing_corner slew} {
    set file ""
    foreach view $::env(MACRO_LIBS) {
        if {[regexp "^${master}(_r2)?_SS\\.lib\$" [file tail $view]]} {
            set file [regsub {_SS\.lib$} $view _${timing_corner}.lib]
        }
    }
    if {$file eq ""} {
        return {}
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set result {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text]
        if {$at < 0} {
            return {}
        }
        regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
        set template_at [string first "lu_table_template($template)" $text]
        regexp -start $template_at {index_1\("([^"]+)"\)} $text -> index
        set slews  [split $index ,]
        set delays [split $values ,]
        set value [lindex $delays end]
        for {set i 0} {$i < [llength $slews] - 1} {incr i} {
            set low  [lindex $slews $i]
            set high [lindex $slews [expr {$i + 1}]]
            if {$slew <= $high} {
                set share [expr {($slew - $low) / ($high - $low)}]
                set value [expr {[lindex $delays $i] + $share * ([lindex $delays [expr {$i + 1}]] - [lindex $delays $i])}]
                break
            }
        }
        lappend result $value
    }
    return $result
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $out_dir/clock_tree_${level}_$tag.rpt w]
puts $report "Clock arrivals of $level, $tag ([file tail $::env(DB)], $parasitics), ps"
puts $report ""
foreach timing_corner $timing_corners {
    set early_list {}
    set late_list {}
    set middle_list {}
    foreach pin $register_pins {
        set times [arrival $pin $timing_corner]
        if {![llength $times]} {
            continue
        }
        lassign $times early late
        lappend early_list $early
        lappend late_list $late
        lappend middle_list [expr {($early + $late) / 2}]
    }
    puts $report "$timing_corner: top's own registers ([llength $register_pins])"
    puts $report [format "  %-8s %7s %8s %8s %8s %8s" value count mean min max sigma]
    foreach {name values} [list early $early_list late $late_list middle $middle_list] {
        lassign [stats $values] count mean low high sigma
        puts $report [format "  %-8s %7d %8.1f %8.1f %8.1f %8.1f" $name $count $mean $low $high $sigma]
    }
    lassign [stats $middle_list] count top_mean
    puts $report [format "  mean_clock_arrival of the sign-off SDC procedures: %.1f" [mean_clock_arrival clk $timing_corner]]
    set reference [lindex [at_mean_arrival clk] end]
    lassign [arrival $reference $timing_corner] early late
    puts $report [format "  reference pin of the port budgets: %s, early %.1f, late %.1f" [get_full_name $reference] $early $late]
    puts $report ""
    puts $report "$timing_corner: partition clock pins, and the views' insertion at the pin's slew"
    puts $report [format "  %-11s %8s %8s %6s %8s %8s %8s %10s" pin early late slew view_min view_max pin+mid "vs top mean"]
    foreach entry $partition_pins {
        lassign $entry name master pin
        lassign [arrival $pin $timing_corner] early late
        set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
        lassign [view_insertion $master $timing_corner $slew] view_min view_max
        set middle [expr {($early + $late) / 2}]
        set registers [expr {$middle + ($view_min + $view_max) / 2}]
        puts $report [format "  %-11s %8.1f %8.1f %6.1f %8.1f %8.1f %8.1f %10.1f" $name $early $late $slew \
            $view_min $view_max $registers [expr {$registers - $top_mean}]]
    }
    puts $report ""
}

# ----------------------------------------------------------------------------
# Branches from the clock port to each partition
# ----------------------------------------------------------------------------
# Registers and partitions behind every clock buffer, then the chain of
# buffers from the port to each partition pin with those counts.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The clock input of a tree cell: CLK of a clock gate, else its one input
proc clock_input_net {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
        return [$clock_pin getNet]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set behind [dict create]
proc count_behind {net} {
    global behind
    set registers 0
    set partitions 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            incr partitions
        } elseif {[regexp {^(BUF|CKBUF|INV|ICG)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [count_behind [$output getNet]] more_registers more_partitions
                    incr registers $more_registers
                    incr partitions $more_partitions
                }
            }
        } elseif {[$master isSequential]} {
            incr registers
        }
    }
    dict set behind [$net getName] [list $registers $partitions]
    return [list $registers $partitions]
}
set clock_net [[$block findBTerm clk] getNet]
count_behind $clock_net

puts $report "Branches to the partitions: buffer (registers / partitions behind its output)"
foreach entry $partition_pins {
    lassign $entry name master pin
    set chain {}
    set net [[[$block findInst $name] findITerm clk] getNet]
    while {$net ne "NULL"} {
        lassign [dict get $behind [$net getName]] registers partitions
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set chain [linsert $chain 0 "[$driver getName] [[$driver getMaster] getName] $registers/$partitions"]
        set net [clock_input_net $driver]
    }
    puts $report "  $name: [llength $chain] buffers"
    foreach link $chain {
        puts $report "    $link"
    }
}

# Depth of the register leaves, counted in buffers and gates from the port
set depths [dict create]
foreach pin $register_pins {
    set net [[$block findInst [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]]
    set net [$net getNet]
    set depth 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $depth < 40} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        incr depth
        set net [clock_input_net $driver]
    }
    dict incr depths $depth
}
puts $report ""
puts $report "Cells between the clock port and the top's registers"
foreach depth [lsort -integer [dict keys $depths]] {
    puts $report [format "  %3d %7d" $depth [dict get $depths $depth]]
}
close $report
puts [exec cat $out_dir/clock_tree_${level}_$tag.rpt]
