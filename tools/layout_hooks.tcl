# ============================================================================
# layout_hooks.tcl : laypnr forms of the flow's tool hooks
# ============================================================================

# Clock tree with laypnr's own bounds on skew and register slew.
proc build_clock_tree {root_buffer buffers max_skew max_slew} {
    clock_tree_synthesis \
        -root_buf      $root_buffer \
        -buf_list      $buffers \
        -max_skew      $max_skew \
        -max_sink_slew $max_slew \
        -no_inverters
}

# Hold repair after the tree.  By default laypnr's repair also pads ends
# that meet the margin narrowly; -hold_missed_only keeps it to the ends that
# miss the margin.  The routed layouts showed the difference: at the base
# top, one routed round found 2 ends missing hold and inserted 1,331 hold
# buffers, most of them on rqc_linedata's inputs, which met hold without
# them.
proc repair_hold_on_estimates {hold_margin buffer_percent} {
    repair_timing -hold -hold_missed_only \
        -hold_margin $hold_margin -max_buffer_percent $buffer_percent
}

# finish_route mends the markers that detailed_route left and returns the
# count that remains; detailed_route -check_only returns none.
proc routing_violations {report} {
    return [finish_route]
}

# repair_routed_timing extracts the routed design, repairs slew and
# capacitance with a margin, then setup and hold, and routes the touched
# nets again; rounds that make things worse are undone.
# Nets are not buffered against their neighbours' noise: no limit of the
# block asks for it, and at the top it took 2,885 buffers on nets into and
# over the partitions in one round.
proc repair_after_route {setup_margin hold_margin} {
    set_signoff_parts -noise_cures 0
    repair_routed_timing \
        -rounds        3 \
        -setup_margin  $setup_margin \
        -hold_margin   $hold_margin \
        -hold_args     {-hold_missed_only} \
        -extract_args  [list -ext_model_file $::platform/rcx_patterns.rules] \
        -design_args   {-slew_margin 15 -cap_margin 15}
}

# The routed repair mends hold on extracted wires, so none is repaired on
# the global routes.
proc hold_repair_on_global_routes {} {
    return 0
}

# The same repair for hold alone: no slew or capacitance pass, whose
# resizing in shift mode cost the functional mode 175 ps on the top.
proc repair_hold_after_route {hold_margin} {
    set_signoff_parts -noise_cures 0
    repair_routed_timing \
        -rounds        3 \
        -hold_margin   $hold_margin \
        -hold_args     {-hold_missed_only} \
        -skip_design \
        -extract_args  [list -ext_model_file $::platform/rcx_patterns.rules]
}
