# ============================================================================
# plan.tcl : partition sizing rules and the south pin plan
# ============================================================================
# Sizes in um.  Widths are multiples of 0.432 um (sites, M3 and M5 tracks)
# and heights of 0.27 um (rows), so that a partition placed at such a point
# keeps its pins on the top's tracks.
set site_step          0.432
set row_step           0.270
set partition_margin   1.080

# Cell area at placement over the netlist's, scan twins counted: taps,
# fan-out trees and repair buffers (1.10 measured on the line-data
# partition's first placement).
set placement_growth   1.10

# ----------------------------------------------------------------------------
# Line-data partition
# ----------------------------------------------------------------------------
# Its width is set by the south pin row, its height by its utilization.
set linedata_width   241.920

# The line-data partition is sized for its final layout, whose cell area
# was 1.25 times its netlist's, scan twins counted (3,894 um2 of netlist,
# 4,865 um2 at the final stage of its first full pass): each of the 2,100
# or so SRAM inputs takes hold buffers after the clock tree.
set linedata_growth  1.25

# ----------------------------------------------------------------------------
# Top outline
# ----------------------------------------------------------------------------
# A 2.2:1 rectangle.  From south to north: the strip of port registers, the
# line-data partition, the spine and the bank row.  The spine is exactly the
# 12 um that channels between partitions may take.
set top_aspect       2.2
set south_strip     13.500
set spine_height    12.000

# The second revision gives a strip along the north edge to the DMA engine,
# 8% of the base's height.  Its outline keeps the base's width and
# south-west corner, and its height is rounded down to the row grid.
set base_outline    {409.968 186.570}
set r2_outline      [list [lindex $base_outline 0] \
    [expr {$row_step * floor([lindex $base_outline 1] * 0.92 / $row_step + 1e-9)}]]

# West pins are centred beside the base's line-data partition (13.824 um up,
# 74.52 um high) in both revisions, so that none moves in the second.
set west_pin_middle [expr {13.824 + 74.520 / 2.0}]

# Each partition keeps M6 free in a band along its edge on the spine, the
# bank's south edge and the line-data partition's north edge, where the top
# runs east-west wires beside the spine: the spine's own tracks would carry
# under 60% of the wires that cross it.  A level's top_band setting gives
# the layer, the edge, the band's height in um and whether the supply grid
# keeps its straps there (straps or bare).

# The band of the current block as {layer x0 y0 x1 y1} in um, from the
# level's top_band setting; none if it has no such setting.
proc top_band_box {} {
    if {![info exists ::top_band]} {
        return {}
    }
    lassign $::top_band layer edge band_height
    set block  [ord::get_db_block]
    set die    [$block getDieArea]
    set dbu    [$block getDbUnitsPerMicron]
    set width  [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    switch $edge {
        south { set box [list 0 0 $width $band_height] }
        north { set box [list 0 [expr {$height - $band_height}] $width $height] }
        default { error "top band: unknown edge $edge" }
    }

    # The band stays 0.5 um clear of every edge that carries signal pins.
    # Where it reached the pins' notches, the top's router ran wires of
    # other nets up through a notch into the band, past the pin's own
    # wires (two shorts in the top's GDS).
    lassign $box x0 y0 x1 y1
    set clear 0.5
    foreach edge [signal_pin_edges] {
        switch $edge {
            west  { set x0 [expr {max($x0, $clear)}] }
            east  { set x1 [expr {min($x1, $width - $clear)}] }
            south { set y0 [expr {max($y0, $clear)}] }
            north { set y1 [expr {min($y1, $height - $clear)}] }
        }
    }
    return [list $layer $x0 $y0 $x1 $y1]
}

# Die edges that signal pins touch.
proc signal_pin_edges {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set edges {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
        }
    }
    return [lsort -unique $edges]
}

# True when the level's band keeps its supply straps.
proc top_band_has_straps {} {
    return [expr {[info exists ::top_band] && [lindex $::top_band 3] eq "straps"}]
}

# Blocks the band for the partition's own wires.
proc block_top_band {} {
    set band [top_band_box]
    if {$band eq ""} {
        return
    }
    lassign $band layer x0 y0 x1 y1
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
set edge_margin      2.160
set bank_gap         2.160

# The bank's width is chosen so that the top comes out at its aspect.  This
# needs the line-data partition's height, which its floorplan derives from
# its netlist (74.52 um for the current netlist).  The top pads whatever
# difference is left at its north edge.
set linedata_height 74.520

proc top_aspect_for_bank {bank_width bank_height} {
    set width  [expr {4 * $bank_width + 3 * $::bank_gap + 2 * $::edge_margin}]
    set height [expr {$::south_strip + $::linedata_height + $::spine_height + $bank_height + $::edge_margin}]
    return [expr {$width / $height}]
}

# Bank die width for a core area, by bisection on the top's aspect, which
# rises with the width.
proc bank_width_for_top {core_area} {
    set margin [expr {2 * $::partition_margin}]
    set low  [expr {$margin + 20.0}]
    set high [expr {$margin + 400.0}]
    for {set step 0} {$step < 60} {incr step} {
        set width  [expr {($low + $high) / 2.0}]
        set height [expr {$core_area / ($width - $margin) + $margin}]
        if {[top_aspect_for_bank $width $height] < $::top_aspect} {
            set low $width
        } else {
            set high $width
        }
    }
    return $width
}

# ----------------------------------------------------------------------------
# South pins
# ----------------------------------------------------------------------------
# Every wide interface in the network stop's order, west to east, each
# channel's data last within it so that the four data buses lie under the
# line-data partition.  Pins alternate M5 and M3, one every 0.096 um.
set south_pitch  0.096
set south_layers {M5 M3}

set south_buses {
    m2s_req_valid 1     m2s_req_opcode 4    m2s_req_addr 46     m2s_req_tag 16
    m2s_req_crd 1
    m2s_rwd_valid 1     m2s_rwd_opcode 4    m2s_rwd_addr 46     m2s_rwd_tag 16
    m2s_rwd_crd 1       m2s_rwd_data 512
    s2m_ndr_valid 1     s2m_ndr_opcode 3    s2m_ndr_tag 16      s2m_ndr_crd 1
    s2m_drs_valid 1     s2m_drs_opcode 3    s2m_drs_tag 16      s2m_drs_meta 2
    s2m_drs_crd 1       s2m_drs_data 512
    fab_req_atom_valid 1 fab_req_atom_tag 8 fab_req_atom_addr 46 fab_req_atom_crd 1
    fab_req_rd_valid 1  fab_req_rd_tag 8    fab_req_rd_addr 46  fab_req_rd_slot 1
    fab_req_rd_crd 1
    fab_req_wr_valid 1  fab_req_wr_addr 41  fab_req_wr_seq 32   fab_req_wr_crd 1
    fab_req_wr_data 512
    fab_rsp_atom_valid 1 fab_rsp_atom_tag 8 fab_rsp_atom_data 32 fab_rsp_atom_crd 1
    fab_rsp_rd_valid 1  fab_rsp_rd_tag 8    fab_rsp_rd_word 32  fab_rsp_rd_crd 1
    fab_rsp_rd_data 512
}

# Bit names of the south row, in order.
proc south_row {} {
    set names {}
    foreach {bus width} $::south_buses {
        if {$width == 1} {
            lappend names $bus
            continue
        }
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend names "$bus\[$bit\]"
        }
    }
    return $names
}

# The data buses are centred under the line-data partition: the first bit of
# m2s_rwd_data and the last of fab_rsp_rd_data lie at equal distances from
# its edges.  south_offset is the place of the row's first pin from the
# partition's west edge (negative: west of it).
set south_names  [south_row]
set first_data   [lsearch -exact $south_names {m2s_rwd_data[0]}]
set last_data    [lsearch -exact $south_names {fab_rsp_rd_data[511]}]
set data_span    [expr {($last_data - $first_data) * $south_pitch}]
set south_offset [expr {($linedata_width - $data_span) / 2.0 - $first_data * $south_pitch}]
