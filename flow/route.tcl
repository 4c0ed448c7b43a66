# ============================================================================
# route.tcl : global and detailed routing of one level
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(LEVEL_DIR)/settings.tcl

read_db $::env(CTS_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# No overflow is accepted, so a crowded layout stops here, unless the
# level keeps tracks in hand and lets the detailed router judge.
set global_dir $::env(OUT_DIR)/global
file mkdir $global_dir
set congestion_words {}
if {[info exists route_adjustment]} {
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    lappend congestion_words -allow_congestion
}
global_route -congestion_report_file $global_dir/congestion.rpt -verbose {*}$congestion_words

estimate_parasitics -global_routing
set report_dir $global_dir
source $::env(FLOW_DIR)/common/report_stage.tcl
write_db $global_dir/$::env(LEVEL).odb

# Repair on the routes' parasitics, then route the touched nets again.
# Where the routed repair mends hold, hold waits for the extracted wires:
# on these estimates the top's registers were clocked 82 ps later at FF
# than extraction gives, against 50 ps at rqc_linedata's pin, so every wide
# output took four buffers that the routed layout did not need.  The setup
# repair still pads a few ends for hold on its own.
global_route -start_incremental
if {![info exists route_design_repair] || $route_design_repair} {
    repair_design
}
if {![info exists route_timing_repair] || $route_timing_repair} {
    repair_timing -setup -setup_margin $setup_margin
    if {[hold_repair_on_global_routes]} {
        repair_timing -hold -hold_margin $hold_margin
    }
}
detailed_placement
global_route -end_incremental -congestion_report_file $global_dir/congestion_repaired.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc $::env(OUT_DIR)/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

set result $::env(OUT_DIR)/$::env(LEVEL)
write_db $result.odb

# Slew and timing repair on the routed wires' own parasitics: the design
# repair before the detailed route left slew misses on single pins, up to
# 487 ps against 320 ps at SS on the line-data partition's first pass.
repair_after_route $setup_margin $hold_margin
write_db $result.odb

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Sign-off asks for a buffer at every input that switches.  The placement
# stage buffers the inputs that meet gates or macros, and leaves those that
# meet only registers to their hold buffers; an input whose hold needs none
# then meets its register directly, as four of a bank's cfg_wdata bits did
# once hold was padded only where it missed.  Such an input gets its port
# buffer here, with every other net and placed cell held, and its nets are
# routed again.  The ports that case analysis holds are left out.
proc buffer_bare_inputs {buffer_cell held_ports report} {
    set block [ord::get_db_block]
    set bare {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" ||
            [lsearch -exact $held_ports [$bterm getName]] >= 0} {
            continue
        }
        set pin [sta::find_pin [$bterm getName]]
        if {$pin ne "" && [sta::is_clock $pin]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend bare $net
                break
            }
        }
    }
    puts "route: [llength $bare] input ports meet a register or gate with no buffer"
    if {[llength $bare] == 0} {
        return 0
    }

    set held_pins [dict create]
    set kept_nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} {
            continue
        }
        dict set held_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
        if {[lsearch -exact $bare $net] < 0} {
            $net setDoNotTouch 1
            lappend kept_nets $net
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    global_route -start_incremental
    foreach net $bare {
        puts "route: port buffer on [$net getName]"
        insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buf
    }
    detailed_placement
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch]} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
        if {[dict exists $held_pins [$net getName]] && [dict get $held_pins [$net getName]] eq $pins} {
            continue
        }
        incr changed
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "route: $changed nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $report -verbose 0

    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach net $kept_nets {
        $net setDoNotTouch 0
    }
    set_dont_touch [get_cells port_buf*]
    return [llength $bare]
}
if {[buffer_bare_inputs $port_buffer {test_mode scan_en} $::env(OUT_DIR)/route_drc.rpt] > 0} {
    write_db $result.odb
}

# The count of markers left decides the stage, after the results are
# written.
set violations [routing_violations $::env(OUT_DIR)/route_drc.rpt]
if {![string is integer -strict $violations]} {
    error "check: the router's violation count cannot be read ($violations)"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      $result.odb
write_def     $result.def
write_verilog $result.v

estimate_parasitics -global_routing
unset report_dir
source $::env(FLOW_DIR)/common/report_stage.tcl
detailed_route -check_only -output_drc $::env(OUT_DIR)/route_drc.rpt
puts "route: $violations violations left"
if {$violations > 0} {
    error "check: $violations routing violations left, see $::env(OUT_DIR)/route_drc.rpt"
}
