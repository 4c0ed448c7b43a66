# ============================================================================
# floorplan.tcl : outline, SRAMs, keep-outs and pins of rqc_linedata
# ============================================================================
source $::env(FLOW_DIR)/common/query.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/plan.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The width follows the south pin row.  The height is sized from the
# netlist: cells of the final layout over the core less the SRAMs meet the
# level's utilization target.
set core_area  [expr {[netlist_cell_area] * $linedata_growth / $target_utilization + [netlist_macro_area]}]
set die_width  $linedata_width
set die_height [round_up [expr {$core_area / ($die_width - 2 * $partition_margin) + 2 * $partition_margin}] $row_step]
puts [format "outline: %.3f x %.3f um for %.0f um2 of core" $die_width $die_height $core_area]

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
# The four payload SRAMs stand on the north edge, the two of way 0 in the
# west half with their pins facing east (MY), the two of way 1 in the east
# half facing west (R0).  Each pin edge faces a logic column of its own,
# whose strip beside the pins is kept for the SRAM hold buffers.  The port
# registers of the four data buses fill the strip along the south edge.
set sram_columns [expr {($core_right - $core_left - 4 * 33.25) / 4.0}]

set place_order {
    *way0_lo* MY 0
    *way0_hi* MY 1
    *way1_lo* R0 2
    *way1_hi* R0 3
}
foreach {pattern orientation slot} $place_order {
    set srams {}
    foreach inst [insts_of_master fakeram7_64x256] {
        if {[string match $pattern [$inst getName]]} {
            lappend srams $inst
        }
    }
    if {[llength $srams] != 1} {
        error "expected one payload SRAM named $pattern"
    }
    set sram [lindex $srams 0]
    lassign [master_size $sram] width height

    # MY: SRAM then its column to the east; R0: column then SRAM
    if {$orientation eq "MY"} {
        set x [expr {$core_left + $slot * ($width + $sram_columns)}]
        set keepout [list [expr {$x + $width}] [expr {$x + $width + $hold_strip}]]
    } else {
        set x [expr {$core_right - (4 - $slot) * ($width + $sram_columns) + $sram_columns}]
        set keepout [list [expr {$x - $hold_strip}] $x]
    }
    set x [expr {$core_left + 0.054 * round(($x - $core_left) / 0.054)}]
    set y [expr {$core_bottom + $row_step * floor(($core_top - $height - $core_bottom) / $row_step) - $row_step}]
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation
    $sram setPlacementStatus FIRM
    soft_keepout [lindex $keepout 0] $y [lindex $keepout 1] [expr {$y + $height}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Data pins on the south edge, each exactly over the top's pin of the same
# name (south pin plan).  Control pins on the west edge, facing the top's
# host logic, so that they stay out of the spine.
set block [ord::get_db_block]
set south_here {}
set index 0
foreach name $south_names {
    if {[$block findBTerm $name] ne "NULL"} {
        set x [expr {$south_offset + $index * $south_pitch}]
        set layer [lindex $south_layers [expr {$index % [llength $south_layers]}]]
        place_pin -pin_name $name -layer $layer \
            -location [list [snap_to_track $layer $x] 0] -force_to_die_boundary
        lappend south_here $name
    }
    incr index
}

set west_groups {
    {clk rst_n scan_en test_mode scan_in* scan_out*}
    {wl_* vd_* pk_* vb_*}
    {lr_* dz_* fr_*}
}
set west {}
foreach group $west_groups {
    lappend west {*}[ports_matching $group]
}
check_pin_plan [concat $south_here $west]

set west_pitch 0.288
set west_start [expr {($die_height - [llength $west] * $west_pitch) / 2.0}]
place_pin_row west $west $west_start $west_pitch {M4 M6}
