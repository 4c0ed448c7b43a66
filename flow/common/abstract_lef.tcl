# ============================================================================
# abstract_lef.tcl : partition obstructions with pin access
# ============================================================================

# Blocks every routing layer up to high_layer over the whole die, except a
# notch at each pin on the pin's own layer, so that the top's router can
# reach the pin from outside.  The partition's signal wires are taken out of
# this session first, because the obstructions stand for them.  Never write
# the database afterwards.
#
# Bands listed in open_bands ({layer x0 y0 x1 y1} in um) stay open for the
# top's wires: the partition's own blockages there are taken out, and only
# its supply pins remain.
proc block_layers_except_pins {high_layer {open_bands {}}} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set high_level [[$tech findLayer $high_layer] getRoutingLevel]

    set open_boxes {}
    foreach band $open_bands {
        lassign $band layer_name x0 y0 x1 y1
        lappend open_boxes [list $layer_name \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        foreach open $open_boxes {
            lassign $open layer_name x0 y0 x1 y1
            if {[[$box getTechLayer] getName] eq $layer_name &&
                [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                odb::dbObstruction_destroy $obstruction
                break
            }
        }
    }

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
        # Notch: the pin grown by the wide-metal spacing of the obstruction
        # (0.072 um on M3 to M5), clipped to the die.  Twice the layer's
        # spacing left every M5 pin with two spacing markers at the top.
        # Notches must not merge: across merged notches the top's wires
        # reached over a neighbouring pin's own wire and shorted in the GDS.
        set gap [expr {max(2 * [$layer getSpacing], round(0.072 * $dbu))}]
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
        foreach open $open_boxes {
            lassign $open layer_name x0 y0 x1 y1
            if {$layer_name eq [$layer getName]} {
                lappend notches [list $x0 $y0 $x1 $y1]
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

# The band that a partition leaves to the top, if any.
proc top_bands {} {
    uplevel #0 [list source $::env(FLOW_DIR)/common/plan.tcl]
    set band [top_band_box]
    return [expr {$band eq "" ? {} : [list $band]}]
}
