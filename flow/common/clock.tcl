# ============================================================================
# clock.tcl : SRAM clock pins around the clock tree
# ============================================================================

# Takes the clock pins of the SRAMs off their nets.  Returns a list of
# {instance pin} pairs for attach_to_register_leaves.
proc detach_macro_clock_pins {} {
    set detached {}
    foreach inst [concat [insts_of_master fakeram*] [insts_of_master fakeregfile*]] {
        foreach iterm [$inst getITerms] {
            set name [$inst getName]/[[$iterm getMTerm] getName]
            set pin [sta::find_pin $name]
            if {$pin eq "" || ![sta::is_clock $pin] || [$iterm getNet] eq "NULL"} {
                continue
            }
            $iterm disconnect
            lappend detached [list $inst [[$iterm getMTerm] getName]]
        }
    }
    puts "clock: [llength $detached] SRAM clock pins taken off the tree"
    return $detached
}

# True when a clock net reaches a port through buffers alone, with no clock
# gate on the way.
proc clock_net_is_free {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return 0
        }
    }
    return 1
}

# Joins each SRAM clock pin to the register tree through a buffer of its
# own beside the pin.  The buffer hangs on the net one level above the leaf
# of the nearest register whose clock is not gated, so that the SRAM is
# clocked with the registers.  Joined to the leaf directly, the SRAM's pin
# load slowed that leaf by over 100 ps.
proc attach_to_register_leaves {detached buffer_master} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set leaves {}
    set free_flops {}
    foreach flop [insts_of_master SDF*] {
        set net [[$flop findITerm CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {![dict exists $leaves [$net getName]]} {
            dict set leaves [$net getName] [clock_net_is_free $net]
        }
        if {[dict get $leaves [$net getName]]} {
            lappend free_flops [list $flop $net]
        }
    }
    foreach entry $detached {
        lassign $entry inst pin_name
        set iterm [$inst findITerm $pin_name]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach candidate $free_flops {
            lassign $candidate flop net
            lassign [$flop getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "clock: no ungated register leaf for [$inst getName]/$pin_name"
        }

        # net that feeds the leaf's buffer
        set upper ""
        foreach leaf_iterm [$best getITerms] {
            if {[$leaf_iterm isOutputSignal]} {
                foreach input [[$leaf_iterm getInst] getITerms] {
                    if {[$input isInputSignal]} {
                        set upper [$input getNet]
                    }
                }
            }
        }
        if {$upper eq "" || $upper eq "NULL"} {
            set upper $best
        }

        # buffer just outside the SRAM's pin edge
        set name [string map {. _} [$inst getName]]_${pin_name}_buffer
        set buffer [odb::dbInst_create $block $master $name]
        set sram_box [$inst getBBox]
        set dbu [$block getDbUnitsPerMicron]
        if {$x - [$sram_box xMin] < [$sram_box xMax] - $x} {
            set bx [expr {[$sram_box xMin] - 2 * $dbu}]
        } else {
            set bx [expr {[$sram_box xMax] + $dbu}]
        }
        $buffer setLocation $bx $y
        $buffer setPlacementStatus PLACED
        set clock_net [odb::dbNet_create $block ${name}_net]
        $clock_net setSigType CLOCK
        [$buffer findITerm A] connect $upper
        [$buffer findITerm Y] connect $clock_net
        $iterm connect $clock_net
        puts "clock: [$inst getName]/$pin_name through $name from [$upper getName]"
    }
}

# Clock arrival of each SRAM clock pin beside the registers' mean, per
# corner.
proc report_sram_clocks {file} {
    set out [open $file w]
    foreach timing_corner $::timing_corners {
        set scene_words [expr {[llength $::timing_corners] > 1 ? [list -scene $timing_corner] : {}}]
        foreach inst [concat [insts_of_master fakeram*] [insts_of_master fakeregfile*]] {
            foreach iterm [$inst getITerms] {
                set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
                if {$pin ne "" && [sta::is_clock $pin]} {
                    puts $out "$timing_corner [get_full_name $pin]"
                    sta::with_output_to_variable text {report_arrival {*}$scene_words -digits 1 $pin}
                    puts $out $text
                }
            }
        }
        set mean [expr {[llength $::timing_corners] > 1 ? [mean_clock_arrival clk $timing_corner] : [mean_clock_arrival clk]}]
        puts $out [format "%s mean register arrival %.1f" $timing_corner $mean]
    }
    close $out
}
