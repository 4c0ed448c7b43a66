# ============================================================================
# floorplan.tcl : outline, SRAMs, keep-outs and pins of rqc_bank
# ============================================================================
source $::env(FLOW_DIR)/common/query.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/plan.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core is sized from the netlist, so that cells at placement over the
# core less the SRAMs meet the level's utilization target, and shaped so
# that the top comes out at its aspect.  In the second revision the bank row
# spans the top's fixed width instead.  The base keeps its outline at RTL
# freeze.
set core_area  [expr {[netlist_cell_area] * $placement_growth / $target_utilization + [netlist_macro_area]}]
if {[info exists revision]} {
    set die_width [expr {([lindex $r2_outline 0] - 3 * $bank_gap - 2 * $edge_margin) / 4.0}]
    if {abs($die_width - [round_up $die_width $site_step]) > 1e-6} {
        error "bank width $die_width is off the site grid"
    }
} else {
    set die_width [round_up [bank_width_for_top $core_area] $site_step]
}
set die_height [round_up [expr {$core_area / ($die_width - 2 * $partition_margin) + 2 * $partition_margin}] $row_step]
if {[info exists frozen_outline] && ![info exists revision]} {
    lassign $frozen_outline die_width die_height
}
puts [format "outline: %.3f x %.3f um for %.0f um2 of core, top aspect %.3f" \
    $die_width $die_height $core_area [top_aspect_for_bank $die_width $die_height]]

set core_left   $partition_margin
set core_bottom $partition_margin
set core_right  [expr {$die_width - $partition_margin}]
set core_top    [expr {$die_height - $partition_margin}]

initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl


# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# Each SRAM stands one row below the core's top edge, because placing it
# moves its pins onto the M4 tracks, up to 48 nm upwards.
# Both SRAMs stand on the north edge with their pin edges towards the logic
# in the middle: the ticket SRAM in the north-east corner (R0, pins west)
# beside the ticket loop, the descriptor SRAM in the north-west corner (MY,
# pins east).  Each pin edge keeps a strip free for the hold buffers of the
# SRAM inputs, about five buffers deep.
set hold_strip 4.32

set ticket     [the_inst_of_master fakeregfile_128x64]
lassign [master_size $ticket] ticket_width ticket_height
set ticket_x   [expr {$core_left + 0.054 * floor(($core_right - $ticket_width - $core_left) / 0.054)}]

# The SRAM's M4 pins are 24 nm squares at its west edge, 24 nm from its own
# M4 supply bars.  With an M5 track over that column the router lands on the
# pins from M5 and leaves end-of-line markers against the bars, so the SRAM
# moves west by whole sites until the column lies between two M5 tracks.
set pin_half 0.012
for {set step 0} {$step < 8} {incr step} {
    set pin_x [expr {$ticket_x + $pin_half}]
    if {abs($pin_x - [snap_to_track M5 $pin_x]) > $pin_half + 1e-6} {
        break
    }
    set ticket_x [expr {$ticket_x - 0.054}]
}
set ticket_y   [expr {$core_bottom + $row_step * floor(($core_top - $ticket_height - $core_bottom) / $row_step) - $row_step}]
place_macro -macro_name [$ticket getName] -location [list $ticket_x $ticket_y] -orientation R0
soft_keepout [expr {$ticket_x - $hold_strip}] $ticket_y $ticket_x [expr {$ticket_y + $ticket_height}]

set descriptor [the_inst_of_master fakeram7_128x64]
lassign [master_size $descriptor] descriptor_width descriptor_height
set descriptor_x $core_left
set descriptor_y [expr {$core_bottom + $row_step * floor(($core_top - $descriptor_height - $core_bottom) / $row_step) - $row_step}]
place_macro -macro_name [$descriptor getName] -location [list $descriptor_x $descriptor_y] -orientation MY
soft_keepout [expr {$descriptor_x + $descriptor_width}] $descriptor_y \
             [expr {$descriptor_x + $descriptor_width + $hold_strip}] [expr {$descriptor_y + $descriptor_height}]

foreach sram [list $ticket $descriptor] {
    $sram setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every pin is on the south edge, facing the spine.  Neighbouring pins are
# 0.096 um apart and alternate M5 and M3, so that each layer keeps 0.192 um.
# The host side (clock, reset and test, operations, answers, register
# access) starts at the west end, towards the top's host logic.  The fabric
# side (verdicts, responses, requests) ends at the east end, towards the
# lane arbiters.
set pin_pitch  0.096
set pin_layers {M5 M3}
set pin_inset  2.160

set host_groups {
    {clk rst_n bank_id* scan_en test_mode scan_in* scan_out*}
    {op_* an_* ev_* st_*}
    {cfg_*}
}
set fabric_groups {
    {vd_* pk_*}
    {rrd_* ratom_*}
    {wr_* rd_* atom_*}
}
set host {}
foreach group $host_groups {
    lappend host {*}[ports_matching $group]
}
set fabric {}
foreach group $fabric_groups {
    lappend fabric {*}[ports_matching $group]
}
check_pin_plan [concat $host $fabric]

set host_end [place_pin_row south $host $pin_inset $pin_pitch $pin_layers]
set fabric_start [expr {$die_width - $pin_inset - [llength $fabric] * $pin_pitch}]
if {$fabric_start < $host_end} {
    error "bank pins do not fit on the south edge"
}
place_pin_row south $fabric $fabric_start $pin_pitch $pin_layers
