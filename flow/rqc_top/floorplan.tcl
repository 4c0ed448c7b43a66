# ============================================================================
# floorplan.tcl : outline, partitions and pins of rqc_top
# ============================================================================
source $::env(FLOW_DIR)/common/query.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/plan.tcl

# The reset synchronizers' scan bypass cells keep their form: rebuilt into
# other gates, they could let the raw reset reach the flops behind them.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_bypass [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Four banks in a row along the north edge, the line-data partition on the
# south edge under the middle of the row, a strip beneath it for the port
# registers, and the 12 um spine between the row and the line-data
# partition.  The outline is then widened or heightened to the 2.2:1 aspect,
# height going to the strip and width to both ends.  Height added at the
# north edge would leave rows that no M8 strap reaches.
set banks [insts_of_master rqc_bank]
if {[llength $banks] != 4} {
    error "expected four banks, found [llength $banks]"
}
set linedata [the_inst_of_master rqc_linedata]
lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size $linedata] linedata_width linedata_height

set bank_row_width [expr {4 * $bank_width + 3 * $bank_gap}]
if {[info exists revision]} {
    # The second revision's outline is fixed, and the strip takes what the
    # partitions leave.
    lassign $r2_outline top_width top_height
    if {$bank_row_width + 2 * $edge_margin > $top_width + 1e-6} {
        error "the bank row does not fit the second revision's width"
    }
} else {
    set top_width  [round_up [expr {$bank_row_width + 2 * $edge_margin}] $site_step]
    set top_height [round_up [expr {$south_strip + $linedata_height + $spine_height + $bank_height + $edge_margin}] $row_step]
    if {$top_width / $top_height > $top_aspect} {
        set top_height [round_up [expr {$top_width / $top_aspect}] $row_step]
    } else {
        set top_width [round_up [expr {$top_height * $top_aspect}] $site_step]
    }
}
set south_strip [expr {$top_height - $edge_margin - $bank_height - $spine_height - $linedata_height}]

# The line-data partition's west pins stay on the top's M4 and M6 tracks
# only where it stands at a multiple of both pitches (0.192 um).  The north
# margin takes what the strip gives up.
set south_strip [expr {0.192 * floor($south_strip / 0.192 + 1e-9)}]
if {$south_strip < 4.32} {
    error "south strip of $south_strip um is too narrow for the port registers"
}
puts [format "outline: %.3f x %.3f um, aspect %.3f, south strip %.3f um" \
    $top_width $top_height [expr {$top_width / $top_height}] $south_strip]

set core_margin 1.080
initialize_floorplan \
    -site      asap7sc7p5t \
    -die_area  [list 0 0 $top_width $top_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$top_width - $core_margin}] [expr {$top_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# All R0, so that every partition's pins face the spine.  Each corner lies on
# the 0.432 um grid, which keeps partition pins on the top's tracks.
set bank_x [expr {$site_step * round(($top_width - $bank_row_width) / 2.0 / $site_step)}]
set bank_y [expr {$south_strip + $linedata_height + $spine_height}]
foreach bank $banks {
    place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation R0 -exact
    $bank setPlacementStatus FIRM
    set bank_x [expr {$bank_x + $bank_width + $bank_gap}]
}

# No rows beside, between or above the banks: cells there would stand in
# narrow channels walled by the banks up to M6.
set bank_bottom $bank_y
set bank_top    [expr {$bank_y + $bank_height}]
set core_right  [expr {$top_width - $core_margin}]
set core_top    [expr {$top_height - $core_margin}]
set walls       [list $core_margin]
foreach bank $banks {
    set box [$bank getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend walls [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
lappend walls $core_right
foreach {left right} $walls {
    if {$right > $left} {
        remove_rows $left $bank_bottom $right $core_top
    }
}
remove_rows $core_margin $bank_top $core_right $core_top

# The spine is kept for wires: the global placer fills at most 30% of it.
set spine_blockage [soft_keepout $core_margin [expr {$bank_bottom - $spine_height}] $core_right $bank_bottom]
$spine_blockage setMaxDensity 30

set linedata_x [expr {$site_step * round(($top_width - $linedata_width) / 2.0 / $site_step)}]
set linedata_y $south_strip
place_macro -macro_name [$linedata getName] -location [list $linedata_x $linedata_y] -orientation R0 -exact
$linedata setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# South: the wide interfaces by the south pin plan, whose data bits lie
# exactly under the line-data partition's pins of the same name.
check_pin_plan [concat $south_names [ports_matching {clk pclk rst_n presetn test_mode scan_en scan_in* scan_out* apb_* sb_*}]]
set index 0
foreach name $south_names {
    set layer [lindex $south_layers [expr {$index % [llength $south_layers]}]]
    set x [expr {$linedata_x + $south_offset + $index * $south_pitch}]
    place_pin -pin_name $name -layer $layer -location [list [snap_to_track $layer $x] 0] -force_to_die_boundary
    incr index
}

# West: clocks, resets, test and APB, on flat layers.
set west [ports_matching {clk pclk rst_n presetn test_mode scan_en scan_in* scan_out* apb_*}]
set west_pitch 0.288
# West pins stand beside the southwest region, the host logic's place, and
# below the north strip that the second revision takes.  They keep the
# base's places in the second revision.
if {![info exists revision] && abs($south_strip + $linedata_height / 2.0 - $west_pin_middle) > 1e-6} {
    error "west pins would leave the middle of the line-data partition"
}
set west_start [expr {$west_pin_middle - [llength $west] * $west_pitch / 2.0}]
place_pin_row west $west $west_start $west_pitch {M4 M6}

# North: sideband.
set north [ports_matching {sb_*}]
place_pin_row north $north [expr {$top_width / 2.0}] 0.192 {M5 M3}
