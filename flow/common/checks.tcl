# ============================================================================
# checks.tcl : stage checks that stop the flow
# ============================================================================

# Reads an SDC and stops if any of its object queries matched nothing.
proc read_sdc_checked {file} {
    sta::with_output_to_variable messages {
        read_sdc $file
    }
    puts -nonewline $messages
    set empty [regexp -all -line {^.*(not found|matched no|no objects).*$} $messages]
    if {$empty > 0} {
        error "check: $empty constraints in $file match nothing"
    }
}

# Timing setup of a placed layout: every endpoint constrained, every clock
# pin clocked, no combinational loop.
# Once the port delays refer to a register's clock pin, the timer lists
# input ports that drive nothing (the APB's byte offset) as unconstrained
# endpoints; those are left out.
proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
    set kept {}
    foreach line [split [exec cat $report] "\n"] {
        set name [string trim $line]
        if {$name ne "" && [unread_input $name]} {
            puts "check: input $name drives nothing"
            continue
        }
        lappend kept $line
    }
    set text [join $kept "\n"]
    if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
        set listed [expr {[llength $kept] - 1}]
        if {$listed == 0} {
            set text ""
        }
    }
    if {[string trim $text] ne ""} {
        puts $text
        error "check: timing setup is not clean, see $report"
    }
}

# True for an input port whose net has no load.
proc unread_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        return 0
    }
    set net [$bterm getNet]
    return [expr {$net eq "NULL" || [llength [$net getITerms]] == 0}]
}

# Macros inside the core, on the manufacturing grid, placed and apart.
proc check_macros {} {
    set block  [ord::get_db_block]
    set tech   [ord::get_db_tech]
    set grid   [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core   [$block getCoreArea]
    set boxes  {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "check: macro $name is not fixed"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "check: macro $name leaves the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            error "check: macro $name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                error "check: macros $name and $other_name overlap"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
}

# Every supply pin on its net, and each supply net joined in one piece.
proc check_supplies {report_dir} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            }
        }
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
    }
}
