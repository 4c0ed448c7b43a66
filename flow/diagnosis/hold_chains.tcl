# ============================================================================
# hold_chains.tcl : hold buffers of a final layout by endpoint
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/diagnosis/annotation.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(LEVEL_DIR)/settings.tcl

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $out_dir

read_db $::env(FINAL_DB)
foreach timing_corner $timing_corners {
    read_spef -corner $timing_corner $::env(FINAL_SPEF)
}
check_annotation
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold buffers and the stage that added each
# ----------------------------------------------------------------------------
set hold_insts [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        dict set hold_insts [$inst getName] $inst
    }
}
if {[dict size $hold_insts] == 0} {
    error "diagnosis: no hold buffer in $::env(FINAL_DB)"
}

set stage_of [dict create]
foreach stage {place cts route eco} {
    set netlist $stage_dir/$stage/$level.v
    if {![file exists $netlist]} {
        continue
    }
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    foreach name [regexp -all -inline {\mhold\d+\M} $text] {
        if {![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
        }
    }
}

# ----------------------------------------------------------------------------
# Chains: from the first net of each chain to the pins behind it
# ----------------------------------------------------------------------------
proc is_hold {inst} {
    return [regexp {^hold\d+$} [$inst getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Appends {load depth buffers} for every pin behind net that lies past at
# least one hold buffer; buffers lists the chain's buffers on the way.
proc walk_chain {net depth buffers} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_hold $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend found {*}[walk_chain $next [expr {$depth + 1}] [concat $buffers [list [$inst getName]]]]
            }
        } elseif {$depth > 0} {
            lappend found [list [$inst getName]/[[$iterm getMTerm] getName] $depth $buffers]
        }
    }
    if {$depth > 0} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list [$bterm getName] $depth $buffers]
            }
        }
    }
    return $found
}

set roots [dict create]
dict for {name inst} $hold_insts {
    set net [input_net $inst]
    set driver_hold 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
            set driver_hold 1
        }
    }
    if {!$driver_hold} {
        dict set roots [$net getName] $net
    }
}

# load pin -> {depth buffers root}
set loads [dict create]
set chain_buffers [dict create]
dict for {root_name net} $roots {
    foreach entry [walk_chain $net 0 {}] {
        lassign $entry load depth buffers
        dict set loads $load [list $depth $buffers $root_name]
        foreach buffer $buffers {
            dict set chain_buffers $buffer $root_name
        }
    }
}
puts "diagnosis: [dict size $hold_insts] hold buffers, [dict size $roots] chains, [dict size $loads] pins behind them"
set unreached [expr {[dict size $hold_insts] - [dict size $chain_buffers]}]
if {$unreached != 0} {
    puts "diagnosis: $unreached hold buffers reach no pin"
}

# ----------------------------------------------------------------------------
# Worst hold path through each load pin, per corner
# ----------------------------------------------------------------------------
proc pin_kind {name} {
    set block [ord::get_db_block]
    if {[string first / $name] < 0} {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} {
            return [expr {[$bterm getIoType] eq "INPUT" ? "input_port" : "output_port"}]
        }
    }
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
        return unknown
    }
    set master [$inst getMaster]
    if {[regexp {^(fakeram|fakeregfile)} [$master getName]]} {
        return sram
    }
    if {[$master isBlock]} {
        return partition
    }
    if {[$master isSequential] || [string match ICG* [$master getName]]} {
        return register
    }
    return gate
}

proc sta_object {name} {
    if {[string first / $name] < 0} {
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            return $port
        }
    }
    return [sta::find_pin $name]
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc figure {value} {
    return [expr {[string is double -strict $value] ? [format %.1f $value] : "-"}]
}

# Early and late clock arrival at the clock pin of the instance that owns
# a pin, or {} for a port.
proc clock_arrival {pin_name timing_corner} {
    if {[string first / $pin_name] < 0} {
        return {}
    }
    foreach pin [get_pins -of_objects [get_cells [file dirname $pin_name]]] {
        if {![get_property $pin is_clock]} {
            continue
        }
        sta::with_output_to_variable text {report_arrival -scene $timing_corner -digits 3 $pin}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            return [list $early $late]
        }
    }
    return {}
}

# {slack start end launch capture start_arrival} of the worst hold path
# through a pin, or {} where no path is timed.  launch is the clock
# latency at the start register, start_arrival the time at the start pin
# (for an input port, the reference register's arrival plus the delay).
proc worst_hold {name kind timing_corner} {
    set object [sta_object $name]
    if {$object eq ""} {
        return {}
    }
    set words [expr {$kind in {gate} ? [list -through $object] : [list -to $object]}]
    set ends [find_timing_paths -path_delay min {*}$words -scene $timing_corner \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set path_end [lindex $ends 0]
    set points [$path_end points]
    set first [lindex $points 0]
    set start_pin [get_full_name [$first pin]]
    set launch [lindex [clock_arrival $start_pin $timing_corner] 0]
    return [list [ps [$path_end slack]] $start_pin [get_full_name [$path_end pin]] \
        $launch [ps [$path_end target_clk_arrival]] [ps [$first arrival]]]
}

proc measure_all {tag} {
    global loads timing_corners results
    set count 0
    dict for {load entry} $loads {
        set kind [pin_kind $load]
        foreach timing_corner $timing_corners {
            dict set results $load $tag $timing_corner [worst_hold $load $kind $timing_corner]
        }
        incr count
    }
    puts "diagnosis: $tag, $count pins timed"
}

set results [dict create]
measure_all spef

# Delay of one BUFx2 hold buffer as placed, median of a sample, with the
# early derate of the constraints (0.95)
set unit_delay [dict create]
set candidates {}
dict for {name inst} $hold_insts {
    if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
        lappend candidates $name
    }
}
set step [expr {max(1, [llength $candidates] / 300)}]
set sample {}
for {set index 0} {$index < [llength $candidates]} {incr index $step} {
    lappend sample [lindex $candidates $index]
}
foreach timing_corner $timing_corners {
    set delays {}
    foreach name $sample {
        sta::with_output_to_variable text {report_dcalc -from [sta::find_pin $name/A] -to [sta::find_pin $name/Y] \
            -scene $timing_corner -min -digits 3}
        set values [lmap {match value} [regexp -all -inline {Delay = ([-0-9.]+)} $text] {set value}]
        if {[llength $values]} {
            lappend delays [expr {0.95 * [tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    if {[llength $delays]} {
        dict set unit_delay $timing_corner [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
    }
}

# Placement estimates with the buffers, so that the removal below is read
# against the same model.
estimate_parasitics -placement
measure_all estimate

set removed [lsort [dict keys $hold_insts]]
remove_buffers {*}$removed
# The remover keeps a buffer between an input port and an output port.
set kept {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        lappend kept [$inst getName]
    }
}
if {[llength $kept] > 10} {
    error "diagnosis: [llength $kept] hold buffers still stand after their removal"
}
estimate_parasitics -placement
measure_all removed

# The removed slack moved by what extraction gives over the estimate on
# the same pin with the buffers in: a figure for the routed wires.
dict for {load tags} $results {
    foreach timing_corner $timing_corners {
        set spef_path     [dict get $tags spef $timing_corner]
        set estimate_path [dict get $tags estimate $timing_corner]
        set removed_path  [dict get $tags removed $timing_corner]
        if {[llength $spef_path] && [llength $estimate_path] && [llength $removed_path]} {
            set corrected [lreplace $removed_path 0 0 [expr {[lindex $removed_path 0] + [lindex $spef_path 0] - [lindex $estimate_path 0]}]]
            dict set results $load corrected $timing_corner $corrected
        } else {
            dict set results $load corrected $timing_corner {}
        }
    }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# The endpoint decides the class, and a register behind an input port is
# counted with the ports.
proc class_of {load} {
    global results timing_corners
    set worst {}
    foreach tag {removed spef} {
        foreach timing_corner $timing_corners {
            set path [dict get $results $load $tag $timing_corner]
            if {[llength $path]} {
                set worst $path
                break
            }
        }
        if {[llength $worst]} {
            break
        }
    }
    if {![llength $worst]} {
        return untimed
    }
    lassign $worst slack start end
    set end_kind [pin_kind $end]
    set start_kind [pin_kind $start]
    switch -- $end_kind {
        sram        { return sram_input }
        partition   { return partition_input }
        output_port { return output_port }
    }
    if {$start_kind eq "input_port"} {
        return input_port
    }
    if {$start_kind in {sram partition}} {
        return "${start_kind}_output"
    }
    return register
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set rows [open $out_dir/hold_pins_$level.csv w]
set columns {load class depth stage start end}
foreach tag {spef estimate removed corrected} {
    foreach timing_corner $timing_corners {
        lappend columns ${tag}_${timing_corner}_slack ${tag}_${timing_corner}_launch \
            ${tag}_${timing_corner}_capture ${tag}_${timing_corner}_start_arrival
    }
}
puts $rows [join $columns ,]

set classes [dict create]
set stage_count [dict create]
dict for {name inst} $hold_insts {
    set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "none"}]
    dict incr stage_count $stage
}
set buffer_class [dict create]
dict for {load entry} $loads {
    lassign $entry depth buffers root
    set class [class_of $load]
    set stages [lsort -unique [lmap buffer $buffers {
        expr {[dict exists $stage_of $buffer] ? [dict get $stage_of $buffer] : "none"}
    }]]
    set row [list $load $class $depth [join $stages +]]
    set spef_path [dict get $results $load spef [lindex $timing_corners end]]
    lappend row [lindex $spef_path 1] [lindex $spef_path 2]
    foreach tag {spef estimate removed corrected} {
        foreach timing_corner $timing_corners {
            set path [dict get $results $load $tag $timing_corner]
            if {[llength $path]} {
                foreach index {0 3 4 5} {
                    lappend row [figure [lindex $path $index]]
                }
            } else {
                lappend row "" "" "" ""
            }
        }
    }
    puts $rows [join $row ,]
    dict lappend classes $class $load
    foreach buffer $buffers {
        dict lappend buffer_class $buffer $class
    }
}
close $rows

set report [open $out_dir/hold_chains_$level.rpt w]
puts $report "Hold buffers of $level ($::env(FINAL_DB))"
puts $report ""
puts $report "Stage that added them (first stage netlist that names them)"
dict for {stage count} $stage_count {
    puts $report [format "  %-8s %6d" $stage $count]
}
puts $report ""
puts $report "Chains: [dict size $roots], pins behind them: [dict size $loads], buffers reaching no pin: $unreached"
puts $report "Buffers that the removal kept: [llength $kept] $kept"
puts $report ""

# buffers shared by pins of several classes are counted once, under
# the first class in this order
set order {sram_input partition_input input_port output_port partition_output sram_output register gate untimed unknown}
set buffers_of [dict create]
set class_stage [dict create]
dict for {buffer class_list} $buffer_class {
    set classes_here [lsort -unique $class_list]
    foreach class $order {
        if {$class in $classes_here} {
            dict incr buffers_of $class
            set stage [expr {[dict exists $stage_of $buffer] ? [dict get $stage_of $buffer] : "none"}]
            dict incr class_stage "$class $stage"
            break
        }
    }
}

puts $report "Buffers by class and stage"
puts $report [format "  %-17s %6s %6s %6s %6s %6s" class place cts route eco none]
foreach class $order {
    if {![dict exists $buffers_of $class]} {
        continue
    }
    set row [format "  %-17s" $class]
    foreach stage {place cts route eco none} {
        append row [format " %6d" [expr {[dict exists $class_stage "$class $stage"] ? [dict get $class_stage "$class $stage"] : 0}]]
    }
    puts $report $row
}
puts $report ""

proc stats {values} {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count == 0} {
        return [list 0 "" "" ""]
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list $count [lindex $values 0] [lindex $values [expr {$count / 2}]] [expr {$sum / $count}]]
}

puts $report "Pins by class: buffers, depth, and worst hold slack through each pin (ps)"
puts $report "  spef: final layout as built; removed: hold buffers taken out, placement estimate;"
puts $report "  corrected: removed plus the difference of extraction and estimate with the buffers in"
puts $report [format "  %-17s %6s %7s %5s %5s   %-17s %-27s %-27s" class pins buffers depth max \
    "spef FF / SS min" "removed FF min/med SS min/med" "corrected FF min/med SS min/med"]
dict for {class load_list} $classes {
    set depths {}
    set spef_ff {}
    set spef_ss {}
    set removed_ff {}
    set removed_ss {}
    set corrected_ff {}
    set corrected_ss {}
    foreach load $load_list {
        lappend depths [lindex [dict get $loads $load] 0]
        foreach {tag timing_corner variable} {spef FF spef_ff spef SS spef_ss removed FF removed_ff removed SS removed_ss
                corrected FF corrected_ff corrected SS corrected_ss} {
            if {![dict exists $results $load $tag $timing_corner]} {
                continue
            }
            set path [dict get $results $load $tag $timing_corner]
            if {[llength $path]} {
                lappend $variable [lindex $path 0]
            }
        }
    }
    lassign [stats $depths] count depth_min depth_median depth_mean
    set depth_max [lindex [lsort -integer $depths] end]
    lassign [stats $spef_ff] ff_count spef_ff_min
    lassign [stats $spef_ss] ss_count spef_ss_min
    lassign [stats $removed_ff] ff_count removed_ff_min removed_ff_median
    lassign [stats $removed_ss] ss_count removed_ss_min removed_ss_median
    lassign [stats $corrected_ff] ff_count corrected_ff_min corrected_ff_median
    lassign [stats $corrected_ss] ss_count corrected_ss_min corrected_ss_median
    set buffers [expr {[dict exists $buffers_of $class] ? [dict get $buffers_of $class] : 0}]
    puts $report [format "  %-17s %6d %7d %5.2f %5d   %7s / %-7s  %6s %6s %6s %6s  %6s %6s %6s %6s" $class $count $buffers \
        $depth_mean $depth_max \
        [figure $spef_ff_min] [figure $spef_ss_min] \
        [figure $removed_ff_min] [figure $removed_ff_median] \
        [figure $removed_ss_min] [figure $removed_ss_median] \
        [figure $corrected_ff_min] [figure $corrected_ff_median] \
        [figure $corrected_ss_min] [figure $corrected_ss_median]]
}
puts $report ""

# Binding corner once the buffers are gone: the corner with the lower
# slack, counted where that slack is under the flow's hold margin.
foreach tag {removed corrected} {
    puts $report "Binding corner without the buffers, $tag (pins with slack under the ${hold_margin} ps margin)"
    puts $report [format "  %-17s %6s %6s %6s %6s" class FF SS both none]
    dict for {class load_list} $classes {
        set counts [dict create FF 0 SS 0 both 0 none 0]
        foreach load $load_list {
            set short {}
            foreach timing_corner {FF SS} {
                if {![dict exists $results $load $tag $timing_corner]} {
                    continue
                }
                set path [dict get $results $load $tag $timing_corner]
                if {[llength $path] && [lindex $path 0] < $hold_margin} {
                    lappend short $timing_corner
                }
            }
            set key [expr {[llength $short] == 2 ? "both" : ([llength $short] == 0 ? "none" : $short)}]
            dict incr counts $key
        }
        puts $report [format "  %-17s %6d %6d %6d %6d" $class [dict get $counts FF] [dict get $counts SS] \
            [dict get $counts both] [dict get $counts none]]
    }
    puts $report ""
}

# Buffers that the corrected slack asks for: at each corner the shortfall
# under the margin over one BUFx2's delay, rounded up, the larger count of
# the two corners.  Input ports are counted again without the port margin.
proc needed {load extra} {
    global results timing_corners hold_margin unit_delay
    set count 0
    foreach timing_corner $timing_corners {
        set path [dict get $results $load corrected $timing_corner]
        if {![llength $path] || ![dict exists $unit_delay $timing_corner]} {
            continue
        }
        set short [expr {$hold_margin - [lindex $path 0] - $extra}]
        if {$short > 0} {
            set count [expr {max($count, int(ceil($short / [dict get $unit_delay $timing_corner])))}]
        }
    }
    return $count
}
set port_margin [expr {[info exists ::env(RQC_PORT_MARGINS)] ? [lindex $::env(RQC_PORT_MARGINS) 1] : 0}]
puts $report [format "Buffers needed by the corrected slack, one BUFx2 giving %s ps at FF and %s ps at SS" \
    [figure [expr {[dict exists $unit_delay FF] ? [dict get $unit_delay FF] : ""}]] \
    [figure [expr {[dict exists $unit_delay SS] ? [dict get $unit_delay SS] : ""}]]]
puts $report [format "  %-17s %7s %7s %16s" class placed needed "needed, no port margin"]
dict for {class load_list} $classes {
    set count 0
    set without 0
    foreach load $load_list {
        incr count [needed $load 0]
        incr without [needed $load [expr {$class eq "input_port" ? $port_margin : 0}]]
    }
    set placed [expr {[dict exists $buffers_of $class] ? [dict get $buffers_of $class] : 0}]
    puts $report [format "  %-17s %7d %7d %16d" $class $placed $count $without]
}
puts $report ""

# SRAM inputs by SRAM, with the clock arrival at capture less that at launch
set by_sram [dict create]
dict for {load entry} $loads {
    if {[class_of $load] ne "sram_input"} {
        continue
    }
    set path [dict get $results $load spef FF]
    set sram [file dirname [lindex $path 2]]
    dict lappend by_sram $sram $load
}
if {[dict size $by_sram]} {
    puts $report "SRAM inputs by SRAM: corrected slack without the buffers at FF, and capture less launch clock"
    puts $report [format "  %-26s %6s %7s %8s %8s %10s %9s" sram pins buffers "FF min" "FF med" "pins<${hold_margin}" "skew med"]
    dict for {sram load_list} $by_sram {
        set values {}
        set skews {}
        set buffers {}
        foreach load $load_list {
            set path [dict get $results $load corrected FF]
            if {[llength $path]} {
                lappend values [lindex $path 0]
                if {[string is double -strict [lindex $path 3]]} {
                    lappend skews [expr {[lindex $path 4] - [lindex $path 3]}]
                }
            }
            lappend buffers {*}[lindex [dict get $loads $load] 1]
        }
        set short 0
        foreach value $values {
            if {$value < $hold_margin} {
                incr short
            }
        }
        lassign [stats $values] count low median
        lassign [stats $skews] skew_count skew_low skew_median
        puts $report [format "  %-26s %6d %7d %8s %8s %10d %9s" $sram [llength $load_list] [llength [lsort -unique $buffers]] \
            [figure $low] [figure $median] $short [figure $skew_median]]
    }
    puts $report ""
}

puts $report "Depth of the chains (pins per number of buffers)"
set depth_table [dict create]
dict for {load entry} $loads {
    set depth [lindex $entry 0]
    dict incr depth_table [expr {$depth >= 8 ? "8+" : $depth}]
}
foreach depth [lsort -dictionary [dict keys $depth_table]] {
    puts $report [format "  %-4s %6d" $depth [dict get $depth_table $depth]]
}
puts $report ""

# Worst paths of each class without the buffers, with their clock arrivals
puts $report "Worst pins of each class without the buffers (ps)"
puts $report "  launch: early clock arrival at the start register; capture: late arrival at the end"
puts $report "  start: arrival at the start pin (a port: the reference register's arrival plus the delay)"
puts $report [format "  %-17s %-6s %8s %8s %8s %8s  %s" class corner slack launch capture start "start -> end"]
dict for {class load_list} $classes {
    foreach timing_corner {FF SS} {
        set ranked {}
        foreach load $load_list {
            set path [dict get $results $load removed $timing_corner]
            if {[llength $path]} {
                lappend ranked $path
            }
        }
        foreach path [lrange [lsort -real -index 0 $ranked] 0 2] {
            lassign $path slack start end launch capture start_arrival
            puts $report [format "  %-17s %-6s %8s %8s %8s %8s  %s -> %s" $class $timing_corner [figure $slack] \
                [figure $launch] [figure $capture] [figure $start_arrival] $start $end]
        }
    }
}
close $report
puts [exec cat $out_dir/hold_chains_$level.rpt]
