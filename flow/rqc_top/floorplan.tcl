# ============================================================================
# floorplan.tcl : outline, partitions and pins of rqc_top
# ============================================================================
source $::env(FLOW_DIR)/common/query.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/plan.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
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
# Four banks in a row on the north edge, u_bank0 at the west, all R0 so that
# their pins face the spine.  The line-data partition sits on the south edge
# under the middle of the row, over the data pins of the south edge.
set banks [insts_of_master rqc_bank]
if {[llength $banks] != 4} {
    error "expected four banks, found [llength $banks]"
}
set index 0
foreach bank $banks {
    set x [expr {$bank_row_x + $index * ($bank_width + $bank_gap)}]
    place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation R0 -exact
    $bank setPlacementStatus FIRM
    incr index
}

set linedata [the_inst_of_master rqc_linedata]
place_macro -macro_name [$linedata getName] -location [list $linedata_x $linedata_y] -orientation R0 -exact
$linedata setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# South: the wide interfaces by the south pin plan, whose data bits lie
# exactly under the line-data partition's pins of the same name.
set index 0
foreach name $south_names {
    set layer [lindex $south_layers [expr {$index % [llength $south_layers]}]]
    set x [expr {$south_start + $index * $south_pitch}]
    place_pin -pin_name $name -layer $layer -location [list [snap_to_track $layer $x] 0] -force_to_die_boundary
    incr index
}

# West: clocks, resets, test and APB, on flat layers.
set west [ports_matching {clk pclk rst_n presetn test_mode scan_en scan_in* scan_out* apb_*}]
set west_pitch 0.288
set west_start [expr {($top_height - [llength $west] * $west_pitch) / 2.0}]
place_pin_row west $west $west_start $west_pitch {M4 M6}

# North: sideband.
set north [ports_matching {sb_*}]
place_pin_row north $north [expr {$top_width / 2.0}] 0.192 {M5 M3}

check_pin_plan [concat $south_names $west $north]
