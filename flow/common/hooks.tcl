# ============================================================================
# hooks.tcl : steps that a tool set may do its own way
# ============================================================================
# Plain OpenROAD forms.  The file named by LAYOUT_HOOKS, if any, replaces
# them with the installed tool's own.

# Clock tree from the given buffers.  Plain OpenROAD takes no skew or slew
# bound here.
proc build_clock_tree {root_buffer buffers max_skew max_slew} {
    clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers
}

# Hold repair on placement estimates, after the clock tree.
proc repair_hold_on_estimates {hold_margin buffer_percent} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $buffer_percent
}

# Markers left in the router's report.
proc routing_violations {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

# Repair of slew, capacitance, setup and hold on the extracted parasitics
# of the routed design, with the touched nets routed again.  Plain OpenROAD
# has no such step; the final stage's timing report then shows what is left.
proc repair_after_route {setup_margin hold_margin} {
    puts "route: no repair after the detailed route in this tool set"
}

# Whether hold is repaired on the global routes' parasitics.  Plain
# OpenROAD mends no hold after the detailed route, so it repairs hold there.
proc hold_repair_on_global_routes {} {
    return 1
}

# Hold repair alone on the routed design, for a mode other than the one
# that the earlier stages repaired.  Plain OpenROAD has no such step.
proc repair_hold_after_route {hold_margin} {
    puts "eco: no hold repair on the routed design in this tool set"
}

if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
