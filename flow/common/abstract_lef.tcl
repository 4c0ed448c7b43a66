# ============================================================================
# abstract_lef.tcl : partition obstructions with pin access
# ============================================================================

# Blocks every routing layer up to high_layer over the whole die, except a
# notch at each pin on the pin's own layer, so that the top's router can
# reach the pin from outside.  The partition's signal wires are taken out of
# this session first, because the obstructions stand for them.  Never write
# the database afterwards.
proc block_layers_except_pins {high_layer} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set high_level [[$tech findLayer $high_layer] getRoutingLevel]

    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < 1 || $level > $high_level} {
            continue
        }
        # Notch: the pin grown by twice the layer's spacing, clipped to the die.
        set gap [expr {2 * [$layer getSpacing]}]
        set notches {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] ne $layer} {
                        continue
                    }
                    lappend notches [list \
                        [expr {max([$die xMin], [$box xMin] - $gap)}] \
                        [expr {max([$die yMin], [$box yMin] - $gap)}] \
                        [expr {min([$die xMax], [$box xMax] + $gap)}] \
                        [expr {min([$die yMax], [$box yMax] + $gap)}]]
                }
            }
        }
        foreach box [die_less_notches $die $notches] {
            odb::dbObstruction_create $block $layer {*}$box
        }
    }
}

# Rectangles that cover the die less the notches, on the grid of all their
# edges, merged along x.
proc die_less_notches {die notches} {
    set xs [list [$die xMin] [$die xMax]]
    set ys [list [$die yMin] [$die yMax]]
    foreach notch $notches {
        lassign $notch x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set x_index [dict create]
    set y_index [dict create]
    for {set i 0} {$i < [llength $xs]} {incr i} {
        dict set x_index [lindex $xs $i] $i
    }
    for {set j 0} {$j < [llength $ys]} {incr j} {
        dict set y_index [lindex $ys $j] $j
    }

    set open [dict create]
    foreach notch $notches {
        lassign $notch x0 y0 x1 y1
        for {set i [dict get $x_index $x0]} {$i < [dict get $x_index $x1]} {incr i} {
            for {set j [dict get $y_index $y0]} {$j < [dict get $y_index $y1]} {incr j} {
                dict set open $i,$j 1
            }
        }
    }

    set boxes {}
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set start -1
        for {set i 0} {$i <= [llength $xs] - 1} {incr i} {
            set blocked [expr {$i < [llength $xs] - 1 && ![dict exists $open $i,$j]}]
            if {$blocked && $start < 0} {
                set start $i
            } elseif {!$blocked && $start >= 0} {
                lappend boxes [list [lindex $xs $start] [lindex $ys $j] [lindex $xs $i] [lindex $ys [expr {$j + 1}]]]
                set start -1
            }
        }
    }
    return $boxes
}
