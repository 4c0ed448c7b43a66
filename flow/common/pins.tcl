# ============================================================================
# pins.tcl : pin rows at a fixed pitch along one edge
# ============================================================================

# Track of a layer nearest to a coordinate, across the layer's direction.
proc snap_to_track {layer_name coordinate} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set dbu   [$block getDbUnitsPerMicron]
    set index [expr {round(($coordinate * $dbu - $origin) / double($step))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# Places ports in order from start (um along the edge), one every pitch um,
# taking the layers in turn.  South and north edges take vertical layers,
# west and east edges horizontal ones.  Returns the coordinate after the row.
proc place_pin_row {edge ports start pitch layers} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set x_high [expr {[$die xMax] / double($dbu)}]
    set y_high [expr {[$die yMax] / double($dbu)}]

    set position $start
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set along [snap_to_track $layer $position]
        switch $edge {
            south { set location [list $along 0] }
            north { set location [list $along $y_high] }
            west  { set location [list 0 $along] }
            east  { set location [list $x_high $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
        incr index
    }
    return $position
}

# Ports whose names match the patterns, in the order of the patterns and by
# name and index within one pattern.  A port is taken once.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    set names [lsort -dictionary $names]
    set found {}
    set taken [dict create]
    foreach pattern $patterns {
        foreach name $names {
            if {[string match $pattern $name] && ![dict exists $taken $name]} {
                lappend found $name
                dict set taken $name 1
            }
        }
    }
    return $found
}

# Stops the floorplan if a port has no place in the pin plan.
proc check_pin_plan {placed} {
    set planned [dict create]
    foreach port $placed {
        dict set planned $port 1
    }
    set missing {}
    foreach port [ports_matching *] {
        if {![dict exists $planned $port]} {
            lappend missing $port
        }
    }
    if {[llength $missing] > 0} {
        error "ports with no place in the pin plan: $missing"
    }
}
