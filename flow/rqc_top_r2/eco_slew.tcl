# ============================================================================
# eco_slew.tcl : slew repair of single nets on the routed top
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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/slew.spef
read_spef $::env(OUT_DIR)/slew.spef

# ----------------------------------------------------------------------------
# Nets over the slew limit
# ----------------------------------------------------------------------------
# The repair after the detailed route stops after its third round, which
# left long wires from the spine to bank pins above 320 ps at SS.
set block [ord::get_db_block]
sta::with_output_to_variable violators {
    report_check_types -max_slew -violators
}
set slow_nets [dict create]
foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    if {![$net isSpecial] && ![$net isDoNotTouch]} {
        dict set slow_nets [$net getName] $net
    }
}
puts "eco: [dict size $slow_nets] nets over the slew limit"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# As in the limits repair, every other net keeps its route and every placed
# cell its place.
set kept_nets {}
set kept_names [dict create]
set slow_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    if {[dict exists $slow_nets [$net getName]]} {
        dict set slow_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    } else {
        $net setDoNotTouch 1
        lappend kept_nets $net
        dict set kept_names [$net getName] 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# A driver that the repair resizes keeps its pins under other shapes, so
# every net on it is routed again.
set masters [dict create]
dict for {name net} $slow_nets {
    foreach iterm [$net getITerms] {
        dict set masters [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]
    }
}

global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
detailed_placement
foreach net $kept_nets {
    $net setDoNotTouch 0
}

set resized 0
dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] eq $master} {
        continue
    }
    incr resized
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco: $resized cells on those nets resized"

set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $kept_names [$net getName]]} {
        continue
    }
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    if {[dict exists $slow_pins [$net getName]] && [dict get $slow_pins [$net getName]] eq $pins} {
        continue
    }
    incr changed
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/slew_drc.rpt -verbose 0

foreach inst $locked {
    $inst setPlacementStatus PLACED
}

write_db $::env(OUT_DIR)/slew.odb
