# ============================================================================
# sram_clocks.tcl : SRAM clock pins against a partition's registers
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

proc arrival {pin timing_corner} {
    sta::with_output_to_variable text {report_arrival -scene $timing_corner -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

proc middle {pin timing_corner} {
    lassign [arrival $pin $timing_corner] early late
    return [expr {($early + $late) / 2}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Hold chains at each SRAM, from the partition's hold_chains.tcl rows
# ----------------------------------------------------------------------------
set chains [dict create]
set handle [open $::env(HOLD_CSV)]
set header [split [gets $handle] ,]
set class_column [lsearch $header class]
set depth_column [lsearch $header depth]
set end_column   [lsearch $header end]
while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields $class_column] ne "sram_input"} {
        continue
    }
    set sram [file dirname [lindex $fields $end_column]]
    dict incr chains "$sram pins"
    dict incr chains "$sram buffers" [lindex $fields $depth_column]
}
close $handle

# ----------------------------------------------------------------------------
# Registers, SRAM clock pins and the registers that launch into each SRAM
# ----------------------------------------------------------------------------
set registers {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
        continue
    }
    lappend registers $pin
}

set srams {}
foreach cell [get_cells *] {
    if {[regexp {^(fakeram|fakeregfile)} [get_property $cell ref_name]]} {
        lappend srams $cell
    }
}

set report [open $out_dir/sram_clocks_$level.rpt w]
puts $report "SRAM clocks of $level ([file tail $::env(FINAL_DB)], extracted), ps"
puts $report "middle: halfway between early and late arrival; launch: registers of each input's worst hold path"
puts $report ""
foreach timing_corner $timing_corners {
    set earliest ""
    set latest ""
    set middles {}
    foreach pin $registers {
        lassign [arrival $pin $timing_corner] early late
        lappend middles [expr {($early + $late) / 2}]
        set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
        set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    }
    set register_mean [mean $middles]
    puts $report [format "%s: mean register arrival %.1f over %d registers, earliest early %.1f, latest late %.1f" \
        $timing_corner $register_mean [llength $registers] $earliest $latest]
    puts $report [format "  %-26s %-6s %8s %8s %8s %9s %9s %6s %7s" sram pin early late middle "vs regs" "vs launch" chains buffers]
    foreach cell $srams {
        set name [get_full_name $cell]
        set clock_pins {}
        set data_pins {}
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                lappend clock_pins $pin
            } elseif {[get_property $pin direction] eq "input"} {
                lappend data_pins $pin
            }
        }
        # launch registers of the data inputs, as early-late middles
        set launches {}
        foreach pin $data_pins {
            set ends [find_timing_paths -path_delay min -to $pin -scene $timing_corner -group_path_count 1]
            if {![llength $ends]} {
                continue
            }
            set start [get_full_name [[lindex [[lindex $ends 0] points] 0] pin]]
            set start_cell [get_cells -quiet [file dirname $start]]
            if {![llength $start_cell]} {
                continue
            }
            foreach start_pin [get_pins -of_objects $start_cell] {
                if {[get_property $start_pin is_clock]} {
                    lappend launches [middle $start_pin $timing_corner]
                }
            }
        }
        foreach pin $clock_pins {
            lassign [arrival $pin $timing_corner] early late
            set clock_middle [expr {($early + $late) / 2}]
            set versus_launch [expr {[llength $launches] ? [format %.1f [expr {$clock_middle - [mean $launches]}]] : "-"}]
            puts $report [format "  %-26s %-6s %8.1f %8.1f %8.1f %9.1f %9s %6s %7s" $name [get_property $pin lib_pin_name] \
                $early $late $clock_middle [expr {$clock_middle - $register_mean}] $versus_launch \
                [expr {[dict exists $chains "$name pins"] ? [dict get $chains "$name pins"] : 0}] \
                [expr {[dict exists $chains "$name buffers"] ? [dict get $chains "$name buffers"] : 0}]]
        }
    }
    puts $report ""
}
close $report
puts [exec cat $out_dir/sram_clocks_$level.rpt]
