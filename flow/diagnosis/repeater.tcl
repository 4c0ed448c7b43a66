# ============================================================================
# repeater.tcl : delay per mm of a repeated wire, by layer
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# One chain of repeaters per cell, written as a netlist
# ----------------------------------------------------------------------------
set masters {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set stages  14
set netlist $out_dir/repeaters.v
set handle [open $netlist w]
set ports {}
for {set chain 0} {$chain < [llength $masters]} {incr chain} {
    lappend ports in$chain out$chain
}
puts $handle "module repeaters ([join $ports {, }]);"
for {set chain 0} {$chain < [llength $masters]} {incr chain} {
    set master [lindex $masters $chain]
    puts $handle "  input in$chain;"
    puts $handle "  output out$chain;"
    for {set stage 0} {$stage <= $stages} {incr stage} {
        puts $handle "  wire n${chain}_$stage;"
    }
    puts $handle "  assign n${chain}_0 = in$chain;"
    puts $handle "  assign out$chain = n${chain}_$stages;"
    for {set stage 0} {$stage < $stages} {incr stage} {
        puts $handle "  $master r${chain}_$stage (.A(n${chain}_$stage), .Y(n${chain}_[expr {$stage + 1}]));"
    }
}
puts $handle "endmodule"
close $handle

read_verilog $netlist
link_design repeaters

set longest 400.0
set width [expr {$stages * $longest + 40}]
initialize_floorplan -die_area [list 0 0 $width 40] -core_area [list 10 10 [expr {$width - 10}] 30] \
    -site asap7sc7p5t

create_clock -name virtual -period 2000
set_input_delay  0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_input_transition 20 [all_inputs]
set_load 1 [all_outputs]

# ----------------------------------------------------------------------------
# Spacings and layers
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc place_chains {spacing} {
    global block dbu masters stages
    for {set chain 0} {$chain < [llength $masters]} {incr chain} {
        for {set stage 0} {$stage < $stages} {incr stage} {
            set inst [$block findInst r${chain}_$stage]
            $inst setLocation [expr {round((20 + $stage * $spacing) * $dbu)}] [expr {round((10 + 4 * $chain) * $dbu)}]
            $inst setPlacementStatus PLACED
        }
    }
}

# late arrival in ps, rise and fall averaged
proc late_arrival {pin timing_corner} {
    sta::with_output_to_variable text {report_arrival -scene $timing_corner -digits 3 [sta::find_pin $pin]}
    if {[regexp {\(virtual \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
        return [expr {($rise_late + $fall_late) / 2}]
    }
    error "diagnosis: no arrival at $pin"
}

set first 4
set last  12
set rows [open $out_dir/repeater.csv w]
puts $rows "corner,layer,master,spacing_um,ps_per_mm,input_slew_ps"
set best [dict create]
# "flow" is the platform's signal wire value that placement-stage repair
# uses; the layers are the top's long-net layers.
foreach layer {flow M4 M5 M6 M7} {
    if {$layer eq "flow"} {
        source $platform/setRC.tcl
    } else {
        set_wire_rc -signal -layer $layer
    }
    foreach spacing {25 50 75 100 125 150 175 200 250 300 350 400} {
        place_chains $spacing
        estimate_parasitics -placement
        for {set chain 0} {$chain < [llength $masters]} {incr chain} {
            set master [lindex $masters $chain]
            foreach timing_corner $timing_corners {
                set start [late_arrival r${chain}_$first/A $timing_corner]
                set end   [late_arrival r${chain}_$last/A $timing_corner]
                set per_mm [expr {($end - $start) / (($last - $first) * $spacing / 1000.0)}]
                set slew [expr {[get_property [sta::find_pin r${chain}_$last/A] slew_max_rise] * 1.0}]
                puts $rows [join [list $timing_corner $layer $master $spacing [format %.1f $per_mm] [format %.1f $slew]] ,]
                set key "$timing_corner $layer $master"
                if {![dict exists $best $key] || $per_mm < [lindex [dict get $best $key] 1]} {
                    dict set best $key [list $spacing $per_mm $slew]
                }
            }
        }
    }
}
close $rows

set report [open $out_dir/repeater.rpt w]
puts $report "Repeated wire on one layer, estimate from the platform's layer values (setRC), ps per mm"
puts $report "Stages $first to $last of a chain of $stages, cell delay and wire together; slew at a repeater input"
puts $report ""
puts $report [format "  %-6s %-6s %-20s %10s %10s %10s" corner layer master "spacing" "ps/mm" "slew"]
foreach key [lsort [dict keys $best]] {
    lassign $key timing_corner layer master
    lassign [dict get $best $key] spacing per_mm slew
    puts $report [format "  %-6s %-6s %-20s %10d %10.1f %10.1f" $timing_corner $layer $master $spacing $per_mm $slew]
}
close $report
puts [exec cat $out_dir/repeater.rpt]
