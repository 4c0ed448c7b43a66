# ============================================================================
# sram_hold.tcl : fast-corner hold at the SRAM inputs
# ============================================================================
# setup.tcl reads the Liberty views of CORNER alone, which must be FF.
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
if {$timing_corners ne "FF"} {
    error "check: the SRAM hold check reads the FF corner alone, not $timing_corners"
}

set report_path $::env(REPORT)

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_db   $::env(FINAL_DB)
read_spef $::env(FINAL_SPEF)

set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]

# The test cases add constraints here.
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc_checked $::env(EXTRA_SDC)
}

# ----------------------------------------------------------------------------
# Hold slack of every SRAM input
# ----------------------------------------------------------------------------
# Every input but the clock carries a hold check against it.  An input
# without one passes only when a tie cell drives it (the ticket SRAM's write
# mask), because its hold cannot be shown otherwise.
proc tied_input {inst_name pin_name} {
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(fakeram|fakeregfile)} [[$inst getMaster] getName]]} {
        lappend srams [list [$inst getName] [[$inst getMaster] getName]]
    }
}
if {![llength $srams]} {
    error "check: the design holds no SRAM"
}

set report [open $report_path w]
puts $report "hold at FF of [file tail $::env(FINAL_DB)] with [file tail $::env(FINAL_SPEF)], slack in ps"
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    puts $report "added constraints: $::env(EXTRA_SDC)"
}
puts $report ""
puts $report [format "%-24s %-20s %6s %5s %-18s %9s  %s" sram master inputs tied "worst pin" slack result]
set misses 0
set worst {}
set worst_at ""
foreach sram [lsort -index 0 $srams] {
    lassign $sram name master
    set inputs 0
    set tied 0
    set unchecked {}
    set sram_worst {}
    set sram_worst_pin ""
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
            continue
        }
        incr inputs
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            if {[tied_input $name [get_property $pin lib_pin_name]]} {
                incr tied
            } else {
                lappend unchecked [get_property $pin lib_pin_name]
            }
            continue
        }
        if {$sram_worst eq "" || $slack < $sram_worst} {
            set sram_worst $slack
            set sram_worst_pin [get_property $pin lib_pin_name]
        }
    }
    if {$inputs == 0 || $sram_worst eq ""} {
        error "check: $name has no timed input"
    }
    set held [expr {$sram_worst >= 0.0 && ![llength $unchecked]}]
    if {!$held} {
        incr misses
    }
    if {$worst eq "" || $sram_worst < $worst} {
        set worst $sram_worst
        set worst_at "$name/$sram_worst_pin"
    }
    puts $report [format "%-24s %-20s %6d %5d %-18s %9.1f  %s" $name $master $inputs $tied $sram_worst_pin \
        $sram_worst [expr {$held ? "pass" : "FAIL"}]]
    if {[llength $unchecked]} {
        puts $report "    no hold check on [llength $unchecked] inputs: [lrange $unchecked 0 7]"
    }
}
set verdict [format "sram_hold %s: %s (worst %.1f ps at %s; rule slack at least 0 at FF)" \
    [[ord::get_db_block] getName] [expr {$misses ? "FAIL" : "PASS"}] $worst $worst_at]
puts $report ""
puts $report $verdict
close $report
puts $verdict
if {$misses} {
    exit 1
}
