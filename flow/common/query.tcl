# ============================================================================
# query.tcl : design objects by master and name
# ============================================================================

# Instances whose master name matches the pattern, by instance name.
proc insts_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The one instance of a master; anything else is an error.
proc the_inst_of_master {pattern} {
    set found [insts_of_master $pattern]
    if {[llength $found] != 1} {
        error "expected one instance of $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Soft placement blockage in um: the global placer keeps logic out, while
# repair and legalization may still use the room.
proc soft_keepout {x_low y_low x_high y_high} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
        [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]]
    $blockage setSoft
    return $blockage
}

# Takes the rows out of a box in um, keeping the parts of each row on
# either side of it, so that neither cells nor taps stand there.
proc remove_rows {x_low y_low x_high y_high} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box_x0 [expr {round($x_low * $dbu)}]
    set box_y0 [expr {round($y_low * $dbu)}]
    set box_x1 [expr {round($x_high * $dbu)}]
    set box_y1 [expr {round($y_high * $dbu)}]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $box_y0 || [$bounds yMin] >= $box_y1 ||
            [$bounds xMax] <= $box_x0 || [$bounds xMin] >= $box_x1} {
            continue
        }
        set site    [$row getSite]
        set step    [$row getSpacing]
        set name    [$row getName]
        set orient  [$row getOrient]
        set x0      [$bounds xMin]
        set x1      [$bounds xMax]
        set y0      [$bounds yMin]
        odb::dbRow_destroy $row
        set left_sites  [expr {($box_x0 - $x0) / $step}]
        set right_start [expr {$x0 + $step * int(ceil(($box_x1 - $x0) / double($step)))}]
        set right_sites [expr {($x1 - $right_start) / $step}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_a $site $x0 $y0 $orient HORIZONTAL $left_sites $step
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_b $site $right_start $y0 $orient HORIZONTAL $right_sites $step
        }
    }
}

# Width and height of an instance's master in um.
proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Standard-cell area of the netlist in um2, each plain flop counted as the
# scan twin that replaces it.
proc netlist_cell_area {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size vt]} {
            set master [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu2}]
    }
    return $area
}

# Area of the macros of the netlist in um2.
proc netlist_macro_area {} {
    set block [ord::get_db_block]
    set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu2}]
        }
    }
    return $area
}

# Value rounded up to a multiple of a step.
proc round_up {value step} {
    return [expr {$step * ceil($value / $step - 1e-9)}]
}

# True when an instance terminal belongs to a register or a clock gate,
# which sign-off counts as a port's proper first stage.  A macro is not one:
# at the top, 1,024 data inputs that ran straight into the line-data
# partition failed sign-off's port check.
proc iterm_is_stage {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
}

# Puts a buffer between every input port and the logic behind it where the
# port meets plain gates or macros, as sign-off's port check asks.  Inputs
# that meet only registers and clock gates, clock ports and supply ports are
# left out.  Returns the number of buffers.
proc buffer_logic_ports {buffer_cell} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        set pin [sta::find_pin [$bterm getName]]
        if {$pin ne "" && [sta::is_clock $pin]} {
            continue
        }
        set logic 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![iterm_is_stage $iterm]} {
                set logic 1
            }
        }
        if {$logic} {
            insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name port_buf
            incr count
        }
    }
    # Repair would otherwise take the buffers out again.
    if {$count > 0} {
        set_dont_touch [get_cells port_buf*]
    }
    puts "place: $count input ports buffered from the logic behind them"
    return $count
}
