# ============================================================================
# pin_neighbours.tcl : other nets' metal beside each partition pin
# ============================================================================
# Writes every signal pin (name, net, layer, rectangle in um), and every
# shape of another net on a pin's layer within REACH um of a pin (net,
# layer, rectangle).  Supply shapes count too.
read_db $::env(FINAL_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($::env(REACH) * $dbu)}]
set out   [open $::env(REPORT) w]

# ----------------------------------------------------------------------------
# Pin boxes by layer
# ----------------------------------------------------------------------------
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins [list [$bterm getName] [$bterm getNet] [[$box getTechLayer] getName] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach pin $pins {
    lassign $pin name net layer x0 y0 x1 y1
    puts $out [format "pin %s %s %s %.3f %.3f %.3f %.3f" $name [$net getName] $layer \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Every metal shape, signal and supply
# ----------------------------------------------------------------------------
set shapes {}
set shape    [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                foreach part [$via getBoxes] {
                    lappend shapes [list $net [[$part getTechLayer] getName] \
                        [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                        [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                }
            } else {
                lappend shapes [list $net [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach part [$via getBoxes] {
                lappend shapes [list $net [[$part getTechLayer] getName] \
                    [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                    [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
            }
        } else {
            lappend shapes [list $net [[$shape getTechLayer] getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}

# ----------------------------------------------------------------------------
# Shapes of other nets within reach of a pin
# ----------------------------------------------------------------------------
# Pins are binned by 2 um squares, grown by the reach.
set bin 2000
set bins [dict create]
foreach pin $pins {
    lassign $pin name net layer x0 y0 x1 y1
    for {set i [expr {($x0 - $reach) / $bin}]} {$i <= ($x1 + $reach) / $bin} {incr i} {
        for {set j [expr {($y0 - $reach) / $bin}]} {$j <= ($y1 + $reach) / $bin} {incr j} {
            dict lappend bins $layer,$i,$j $pin
        }
    }
}
set found [dict create]
foreach item $shapes {
    lassign $item net layer x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
            if {![dict exists $bins $layer,$i,$j]} {
                continue
            }
            foreach pin [dict get $bins $layer,$i,$j] {
                lassign $pin name pin_net pin_layer px0 py0 px1 py1
                if {$net eq $pin_net || $x1 < $px0 - $reach || $x0 > $px1 + $reach ||
                    $y1 < $py0 - $reach || $y0 > $py1 + $reach} {
                    continue
                }
                dict set found [format "shape %s %s %.3f %.3f %.3f %.3f" [$net getName] $layer \
                    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
                    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]] 1
            }
        }
    }
}
foreach line [dict keys $found] {
    puts $out $line
}
puts $out "end [dict size $found]"
close $out
