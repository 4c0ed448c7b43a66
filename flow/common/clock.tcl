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
    set buffers {}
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
        lappend buffers $buffer
    }
    return $buffers
}

# Middle of the early and late rising arrival at a pin, at one corner.
proc clock_pin_arrival {pin_name timing_corner} {
    set scene_words [expr {[llength $::timing_corners] > 1 ? [list -scene $timing_corner] : {}}]
    sta::with_output_to_variable text {report_arrival {*}$scene_words -digits 3 [get_pins $pin_name]}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no rising clk arrival at $pin_name"
    }
    return [expr {($early + $late) / 2.0}]
}

proc register_mean_arrival {timing_corner} {
    if {[llength $::timing_corners] > 1} {
        return [mean_clock_arrival clk $timing_corner]
    }
    return [mean_clock_arrival clk]
}

# Moves each SRAM clock buffer up the register tree, one buffer level a
# step, while that brings the SRAM's arrival at the slow corner nearer to
# the registers' mean plus target (ps).  A leaf of the nearest register can
# lie far down a long branch: in rqc_linedata such leaves clocked two SRAMs
# 45 ps after the registers at FF, and their inputs then took three times
# the hold buffers of the others.
proc balance_sram_clocks {buffers target} {
    set timing_corner [lindex $::timing_corners 0]
    foreach buffer $buffers {
        set input [$buffer findITerm A]
        set sram_pin ""
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm getInst] ne $buffer} {
                set sram_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        estimate_parasitics -placement
        set mean [register_mean_arrival $timing_corner]
        set offset [expr {[clock_pin_arrival $sram_pin $timing_corner] - $mean}]
        set start_offset $offset
        while {1} {
            set net [$input getNet]
            set parent ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
                    set parent [[[$iterm getInst] findITerm A] getNet]
                }
            }
            if {$parent eq "" || $parent eq "NULL"} {
                break
            }
            $input disconnect
            $input connect $parent
            estimate_parasitics -placement
            set moved [expr {[clock_pin_arrival $sram_pin $timing_corner] - [register_mean_arrival $timing_corner]}]
            if {abs($moved - $target) >= abs($offset - $target)} {
                $input disconnect
                $input connect $net
                break
            }
            set offset $moved
        }
        puts [format "clock: %s at %+.1f ps from the register mean at %s (%+.1f ps on its first net %s)" \
            $sram_pin $offset $timing_corner $start_offset [[$input getNet] getName]]
    }
    estimate_parasitics -placement
}

# Nets of the SRAMs' data, address and control inputs and of the logic that
# feeds them, back to the registers, the clock pins and nets left out, as
# are nets driven by ports.  The tree stage holds them while it repairs hold
# on placement estimates, so that their hold waits for the routed repair's
# extracted wires.  Holding the nets at the SRAM pins alone only moved the
# buffers one cell back.
proc sram_input_nets {} {
    set pins {}
    foreach inst [concat [insts_of_master fakeram*] [insts_of_master fakeregfile*]] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && ![sta::is_clock $pin]} {
                lappend pins $pin
            }
        }
    }
    if {[llength $pins] == 0} {
        return {}
    }
    set nets {}
    foreach pin [get_fanin -to $pins -flat] {
        set name [get_full_name $pin]
        if {[sta::is_clock $pin] || ![string match */* $name]} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {[llength $net] != 1} {
            error "clock: no one timing net at $name"
        }
        if {[llength [get_ports -quiet -of_objects $net]] == 0} {
            lappend nets $net
        }
    }
    return [lsort -unique $nets]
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
