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

    # Notch: the pin grown by the wide-metal spacing of the obstruction
    # (0.072 um on M3 to M5), clipped to the die.  Twice the layer's spacing
    # left every M5 pin with two spacing markers at the top.  Notches must
    # not merge: across merged notches the top's wires reached over a
    # neighbouring pin's own wire and shorted in the GDS.
    set notches [dict create]
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < 1 || $level > $high_level} {
            continue
        }
        set gap [expr {max(2 * [$layer getSpacing], round(0.072 * $dbu))}]
        dict set notches [$layer getName] {}
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] ne $layer} {
                        continue
                    }
                    dict lappend notches [$layer getName] [list [$bterm getNet] \
                        [expr {max([$die xMin], [$box xMin] - $gap)}] \
                        [expr {max([$die yMin], [$box yMin] - $gap)}] \
                        [expr {min([$die xMax], [$box xMax] + $gap)}] \
                        [expr {min([$die yMax], [$box yMax] + $gap)}]]
                }
            }
        }
    }

    # Wires of other nets inside a notch stay blocked.  A bank's M5 wire up
    # from the via stack of an M3 pin ran inside the notch of the M5 pin
    # beside it, and the top's wire to that pin shorted to it in the GDS.
    set intruders [notch_intruders $block $notches]

    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    dict for {layer_name layer_notches} $notches {
        set boxes {}
        foreach notch $layer_notches {
            lappend boxes [lrange $notch 1 4]
        }
        foreach open $open_boxes {
            lassign $open open_layer x0 y0 x1 y1
            if {$open_layer eq $layer_name} {
                lappend boxes [list $x0 $y0 $x1 $y1]
            }
        }
        set layer [$tech findLayer $layer_name]
        foreach box [die_less_notches $die $boxes] {
            odb::dbObstruction_create $block $layer {*}$box
        }
    }
    foreach intruder $intruders {
        lassign $intruder layer_name x0 y0 x1 y1
        odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    }
    puts "abstract: [llength $intruders] wire pieces of other nets kept blocked inside pin notches"
}

# Pieces of wires, vias and supply shapes that lie inside the notch of a pin
# of another net, each clipped to the notch: {layer x0 y0 x1 y1}.
proc notch_intruders {block notches} {
    set shapes {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} {
                        foreach via_box [$box getViaBoxes] {
                            lappend shapes [list $net [[$via_box getTechLayer] getName] \
                                [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                        }
                    } else {
                        lappend shapes [list $net [[$box getTechLayer] getName] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
            continue
        }
        if {[$net getWire] eq "NULL"} {
            continue
        }
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach via_box [$via getBoxes] {
                    lappend shapes [list $net [[$via_box getTechLayer] getName] \
                        [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
                }
            } else {
                lappend shapes [list $net [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    # Notches by layer and 2 um bin, since a partition holds some 10^5 shapes
    set bin 2000
    set bins [dict create]
    dict for {layer_name layer_notches} $notches {
        foreach notch $layer_notches {
            lassign $notch pin_net nx0 ny0 nx1 ny1
            for {set i [expr {$nx0 / $bin}]} {$i <= $nx1 / $bin} {incr i} {
                for {set j [expr {$ny0 / $bin}]} {$j <= $ny1 / $bin} {incr j} {
                    dict lappend bins $layer_name,$i,$j $notch
                }
            }
        }
    }

    set intruders [dict create]
    foreach item $shapes {
        lassign $item net layer_name x0 y0 x1 y1
        for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
            for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
                if {![dict exists $bins $layer_name,$i,$j]} {
                    continue
                }
                foreach notch [dict get $bins $layer_name,$i,$j] {
                    lassign $notch pin_net nx0 ny0 nx1 ny1
                    if {$net eq $pin_net || $x1 <= $nx0 || $x0 >= $nx1 || $y1 <= $ny0 || $y0 >= $ny1} {
                        continue
                    }
                    dict set intruders [list $layer_name [expr {max($x0, $nx0)}] [expr {max($y0, $ny0)}] \
                        [expr {min($x1, $nx1)}] [expr {min($y1, $ny1)}]] 1
                }
            }
        }
    }
    return [dict keys $intruders]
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
