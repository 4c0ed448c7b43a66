# ============================================================================
# spine.tcl : spine crossing against its tracks after global route
# ============================================================================
source $::env(FLOW_DIR)/common/query.tcl

set limit_percent 70.0
set report_path   $::env(REPORT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The test cases give a DEF and a guide file in place of a database.
if {[info exists ::env(GLOBAL_DB)]} {
    read_db $::env(GLOBAL_DB)
} else {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    read_guides $::env(CHECK_GUIDES)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Band and cut lines
# ----------------------------------------------------------------------------
# The band lies between the line-data partition's north edge and the bank
# row's south edge.  A partition has no spine, so there SPINE_BAND (low and
# high y in um) and SPINE_CUTS (name and x in um, repeated) stand in.
if {[info exists ::env(SPINE_BAND)]} {
    lassign $::env(SPINE_BAND) low high
    set band_low  [expr {round($low * $dbu)}]
    set band_high [expr {round($high * $dbu)}]
    set cuts {}
    foreach {name x} $::env(SPINE_CUTS) {
        lappend cuts $name [expr {round($x * $dbu)}]
    }
} else {
    set banks [insts_of_master rqc_bank]
    if {[llength $banks] != 4} {
        error "check: expected four banks, found [llength $banks]"
    }
    set linedata_box [[the_inst_of_master rqc_linedata] getBBox]
    set band_low [$linedata_box yMax]
    set band_high {}
    set bank_edges {}
    foreach bank $banks {
        set box [$bank getBBox]
        lappend bank_edges [list [$bank getName] [$box xMin] [$box xMax]]
        if {$band_high eq "" || [$box yMin] < $band_high} {
            set band_high [$box yMin]
        }
    }

    # between neighbouring banks, and at the line-data partition's ends
    set cuts {}
    set bank_edges [lsort -integer -index 1 $bank_edges]
    foreach west [lrange $bank_edges 0 end-1] east [lrange $bank_edges 1 end] {
        lappend cuts "[lindex $west 0]-[lindex $east 0]" [expr {([lindex $west 2] + [lindex $east 1]) / 2}]
    }
    lappend cuts "u_linedata west" [$linedata_box xMin] "u_linedata east" [$linedata_box xMax]
}
if {$band_high <= $band_low} {
    error "check: the spine band from $band_low to $band_high is empty"
}

# Guides cover whole gcells, so each cut goes to the nearest gcell edge and
# the band to the gcell rows whose middle lies inside it.
set gcells [$block getGCellGrid]
if {$gcells eq "NULL" || $gcells eq ""} {
    error "check: the design has no gcell grid, so it is not globally routed"
}
set grid_x [lsort -integer [$gcells getGridX]]
set grid_y [lsort -integer [$gcells getGridY]]

set snapped {}
foreach {name x} $cuts {
    set nearest [lindex $grid_x 0]
    foreach edge $grid_x {
        if {abs($edge - $x) < abs($nearest - $x)} {
            set nearest $edge
        }
    }
    lappend snapped $name $nearest
}
set cuts $snapped

set row_low  {}
set row_high {}
foreach bottom [lrange $grid_y 0 end-1] top [lrange $grid_y 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    if {$middle > $band_low && $middle < $band_high} {
        if {$row_low eq ""} {
            set row_low $bottom
        }
        set row_high $top
    }
}
if {$row_low eq ""} {
    error "check: no gcell row lies inside the spine band"
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# A net crosses a cut on a layer where its guides in one gcell row, joined,
# reach past the cut on both sides.  Supply nets carry no guides.
array set crossings {}
set guide_count 0
set top_level 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    array unset spans
    foreach guide [$net getGuides] {
        incr guide_count
        set layer [$guide getLayer]
        if {[$layer getRoutingLevel] > $top_level} {
            set top_level [$layer getRoutingLevel]
        }
        if {[$layer getDirection] ne "HORIZONTAL"} {
            continue
        }
        set box [$guide getBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$middle < $row_low || $middle > $row_high} {
            continue
        }
        lappend spans([$layer getName],[$box yMin]) [list [$box xMin] [$box xMax]]
    }
    foreach key [array names spans] {
        set layer_name [lindex [split $key ,] 0]
        set joined {}
        foreach span [lsort -integer -index 0 $spans($key)] {
            lassign $span x0 x1
            if {[llength $joined] && $x0 <= [lindex $joined end 1]} {
                lset joined end 1 [expr {max([lindex $joined end 1], $x1)}]
            } else {
                lappend joined [list $x0 $x1]
            }
        }
        foreach {name x} $cuts {
            foreach span $joined {
                if {[lindex $span 0] < $x && $x < [lindex $span 1]} {
                    incr crossings($name,$layer_name)
                    break
                }
            }
        }
    }
}
if {$guide_count == 0} {
    error "check: the design holds no route guides"
}

# Signal layers in the preferred horizontal direction, up to the highest
# layer that any guide uses
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"
            && [$layer getRoutingLevel] <= $top_level} {
        lappend layers $layer
    }
}
if {![llength $layers]} {
    error "check: no horizontal routing layer carries guides"
}

# ----------------------------------------------------------------------------
# Tracks and report
# ----------------------------------------------------------------------------
array set tracks {}
foreach layer $layers {
    set track_grid [$block findTrackGrid $layer]
    if {$track_grid eq "NULL" || $track_grid eq ""} {
        error "check: [$layer getName] has no tracks"
    }
    set count 0
    foreach y [$track_grid getGridY] {
        if {$y >= $row_low && $y < $row_high} {
            incr count
        }
    }
    if {$count == 0} {
        error "check: [$layer getName] has no track in the spine band"
    }
    set tracks([$layer getName]) $count
}

set report [open $report_path w]
puts $report [format "spine band %.3f to %.3f um (gcell rows %.3f to %.3f um), limit %.0f%% of the tracks" \
    [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}] \
    [expr {$row_low / double($dbu)}] [expr {$row_high / double($dbu)}] $limit_percent]
puts $report "$guide_count guides of [llength [$block getNets]] nets read"
puts $report ""
puts $report [format "%-18s %9s  %-6s %9s %7s %7s  %s" cut "x um" layer crossings tracks "use %" result]
set misses 0
set worst 0.0
set worst_at ""
foreach {name x} $cuts {
    set all_crossings 0
    set all_tracks 0
    foreach layer $layers {
        set layer_name [$layer getName]
        set count [expr {[info exists crossings($name,$layer_name)] ? $crossings($name,$layer_name) : 0}]
        set share [expr {100.0 * $count / $tracks($layer_name)}]
        set held [expr {$share < $limit_percent}]
        if {!$held} {
            incr misses
        }
        if {$share > $worst} {
            set worst $share
            set worst_at "$name $layer_name"
        }
        incr all_crossings $count
        incr all_tracks $tracks($layer_name)
        puts $report [format "%-18s %9.3f  %-6s %9d %7d %7.1f  %s" $name [expr {$x / double($dbu)}] \
            $layer_name $count $tracks($layer_name) $share [expr {$held ? "pass" : "FAIL"}]]
    }
    puts $report [format "%-18s %9.3f  %-6s %9d %7d %7.1f" $name [expr {$x / double($dbu)}] all \
        $all_crossings $all_tracks [expr {100.0 * $all_crossings / $all_tracks}]]
}
set verdict [format "spine: %s (worst %.1f%% at %s; rule under %.0f%% of the tracks)" \
    [expr {$misses ? "FAIL" : "PASS"}] $worst $worst_at $limit_percent]
puts $report ""
puts $report $verdict
close $report
puts $verdict
if {$misses} {
    exit 1
}
