# ============================================================================
# eco_limits.tcl : slew repair of the nets of held ports
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/hooks.tcl
source $::env(LEVEL_DIR)/settings.tcl

read_db $::env(ROUTED_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Nets of test_mode and scan_en
# ----------------------------------------------------------------------------
# Case analysis holds both ports in every mode, so their nets have no slew
# in the repair's timing and were left on single buffers, while sign-off
# still judges their slew.  The case analysis is lifted in this session,
# and the trees are followed through buffers and inverters.
unset_case_analysis [get_ports {test_mode scan_en}]
set block [ord::get_db_block]
set held_nets [dict create]
set todo {}
foreach name {test_mode scan_en} {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        lappend todo [$port getNet]
    }
}
while {[llength $todo] > 0} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $held_nets [$net getName]]} {
        continue
    }
    dict set held_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend todo [$output getNet]
            }
        }
    }
}
puts "eco: [dict size $held_nets] nets behind test_mode and scan_en"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every other net keeps its route and every placed cell its place: a design
# repair of the whole top buffered about 350 nets over the partitions for
# sharper edges, and each such round lost about 100 ps of setup.
set kept_nets {}
set held_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    if {[dict exists $held_nets [$net getName]]} {
        dict set held_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    } else {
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

# The routed wires' own parasitics: estimated from the placement, the
# line-data partition's scan_en tree stayed under its limit, while its
# extraction gave 420 ps against 320 ps.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/limits.spef
read_spef $::env(OUT_DIR)/limits.spef
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
detailed_placement

# Only nets whose pins changed are routed again.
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
puts "eco: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/limits_drc.rpt -verbose 0

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}

write_db $::env(OUT_DIR)/limits.odb
