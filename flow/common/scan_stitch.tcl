# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================
# The caller sets scan_chains to a list of {scan_in scan_out clock} port
# triples.  The scan flops of each clock port are ordered along a serpentine
# of row bands and cut into equal parts, one for each chain of that clock.
# SI of a chain's first flop takes the scan_in port, and its last flop's QN
# drives the scan_out port in place of the tie cell that the RTL left.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set band_height [expr {round(2.16 * $dbu)}]

# Port whose clock reaches a pin, through clock gates, buffers and inverters.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Nearest clock gate above a clock pin, or an empty name for a flop on the
# ungated tree.
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return ""
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# Net on a pin, made if the pin has none.
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Scan flops by clock port
# ----------------------------------------------------------------------------
# Flops behind one clock gate stay together in the chain, in serpentine
# order, and the groups follow each other by their first flop's place.
# Neighbours in the chain then share most of their clock path, which the
# derates otherwise turn into thousands of hold buffers on SI.
set flops_by_clock [dict create]
set group_start [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    set gate [clock_gate_of [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    if {![dict exists $group_start $gate]} {
        dict set group_start $gate [list $band $along]
    }
    lassign [dict get $group_start $gate] start_band start_along
    if {$band < $start_band || ($band == $start_band && $along < $start_along)} {
        dict set group_start $gate [list $band $along]
    }
    dict lappend flops_by_clock $root [list $inst $band $x $gate]
}
puts "scan stitch: [dict size $group_start] clock gate groups"
dict for {root flops} $flops_by_clock {
    puts "scan stitch: [llength $flops] scan flops on clock '$root'"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 2}]] {
    if {![dict exists $flops_by_clock $clock]} {
        error "scan stitch: no scan flop on clock $clock"
    }

    # groups by their first flop, then serpentine: bands from south to north,
    # every other band west-going
    set ordered [lsort -command {apply {{a b} {
        lassign $a - band_a x_a gate_a
        lassign $b - band_b x_b gate_b
        if {$gate_a ne $gate_b} {
            lassign [dict get $::group_start $gate_a] start_band_a start_along_a
            lassign [dict get $::group_start $gate_b] start_band_b start_along_b
            if {$start_band_a != $start_band_b} {
                return [expr {$start_band_a - $start_band_b}]
            }
            if {$start_along_a != $start_along_b} {
                return [expr {$start_along_a < $start_along_b ? -1 : 1}]
            }
            return [string compare $gate_a $gate_b]
        }
        if {$band_a != $band_b} {
            return [expr {$band_a - $band_b}]
        }
        if {$band_a % 2} {
            return [expr {$x_b - $x_a}]
        }
        return [expr {$x_a - $x_b}]
    }}} [dict get $flops_by_clock $clock]]

    set chains_here [lsearch -all -inline -index 2 -exact $scan_chains $clock]
    set count  [llength $ordered]
    set parts  [llength $chains_here]
    set part   0
    foreach chain $chains_here {
        lassign $chain in_port out_port
        set first [expr {$part * $count / $parts}]
        set last  [expr {($part + 1) * $count / $parts - 1}]

        set in_bterm [$block findBTerm $in_port]
        set previous [$in_bterm getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block scan_in_net_$part]
            $in_bterm connect $previous
        }
        for {set index $first} {$index <= $last} {incr index} {
            set inst [lindex $ordered $index 0]
            [$inst findITerm SI] connect $previous
            set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
        }

        # scan_out leaves its tie cell for the chain's last QN
        set out_bterm [$block findBTerm $out_port]
        set tied [$out_bterm getNet]
        $out_bterm disconnect
        if {$tied ne "NULL"} {
            foreach pin [$tied getITerms] {
                set cell [$pin getInst]
                if {[string match TIE* [[$cell getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                    odb::dbInst_destroy $cell
                }
            }
            if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        $out_bterm connect $previous

        puts "scan stitch: $in_port -> $out_port, [expr {$last - $first + 1}] flops on $clock"
        incr part
    }
}

foreach {clock flops} $flops_by_clock {
    if {[lsearch -index 2 -exact $scan_chains $clock] < 0} {
        error "scan stitch: [llength $flops] scan flops on clock '$clock' have no chain"
    }
}
