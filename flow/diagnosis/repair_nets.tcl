# ============================================================================
# repair_nets.tcl : repair buffers of a top by the net they split
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(LEVEL_DIR)/settings.tcl

set level   $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set tag     $::env(TAG)
file mkdir $out_dir

read_db $::env(DB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Stage that added each buffer: the first stage netlist that names it
# ----------------------------------------------------------------------------
set stage_of [dict create]
foreach stage {place cts route eco} {
    set netlist $::env(STAGE_DIR)/$stage/$level.v
    if {![file exists $netlist]} {
        continue
    }
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    foreach name [regexp -all -inline {\m(?:rebuffer|load_slew|max_length|wire|port_buf|hold|split|fanout)\d+\M} $text] {
        if {![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
        }
    }
}

# ----------------------------------------------------------------------------
# Inserted buffers
# ----------------------------------------------------------------------------
# Buffers that synthesis did not place, named by the step that added them.
set kinds {rebuffer load_slew max_length wire port_buf hold split fanout}
proc inserted_kind {inst} {
    if {![regexp {^(rebuffer|load_slew|max_length|wire|port_buf|hold|split|fanout)\d*$} [$inst getName] -> kind]} {
        return ""
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        return ""
    }
    return $kind
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location {object} {
    if {[string match *dbBTerm* $object]} {
        lassign [$object getFirstPinLocation] found x y
    } else {
        lassign [$object getAvgXY] found x y
    }
    if {!$found} {
        set box [[$object getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}

# Sinks behind a net through inserted buffers: appends {kind name x y depth}
# for every sink and counts the buffers by kind in the array named counts.
proc trace {net depth counts_name sinks_name} {
    upvar 1 $counts_name counts $sinks_name sinks
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [inserted_kind $inst]
        if {$kind ne ""} {
            dict incr counts $kind
            set stage [expr {[dict exists $::stage_of [$inst getName]] ? [dict get $::stage_of [$inst getName]] : "none"}]
            dict incr counts "$kind $stage"
            set output [output_iterm $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                trace [$output getNet] [expr {$depth + 1}] counts sinks
            }
            continue
        }
        lassign [location $iterm] x y
        set master [$inst getMaster]
        set sink_kind [expr {[$master isBlock] ? "partition" : ([$master isSequential] ? "register" : "gate")}]
        lappend sinks [list $sink_kind [$inst getName]/[[$iterm getMTerm] getName] $x $y $depth]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lassign [location $bterm] x y
            lappend sinks [list port [$bterm getName] $x $y $depth]
        }
    }
}

# ----------------------------------------------------------------------------
# Original nets: from each driver that is no inserted buffer
# ----------------------------------------------------------------------------
proc south_port {name} {
    return [regexp {^(m2s_|s2m_|fab_)} $name]
}

proc bank_pin {name} {
    return [regexp {^u_bank\d/} $name]
}

proc class_of {driver_kind driver_name sinks} {
    set sink_names [lmap sink $sinks {lindex $sink 1}]
    if {$driver_kind eq "port" && $driver_name in {scan_en test_mode rst_n presetn}} {
        return test_and_reset
    }
    set banks_fed {}
    set response 0
    foreach name $sink_names {
        if {[regexp {^(u_bank\d)/(ratom_|rrd_)} $name -> bank]} {
            set response 1
            lappend banks_fed $bank
        }
    }
    if {$response} {
        return response_broadcast
    }
    if {[regexp {^u_bank\d/(atom_|rd_|wr_)} $driver_name]} {
        return fabric_request
    }
    if {$driver_kind eq "port" && [south_port $driver_name]} {
        return south_pins
    }
    foreach sink $sinks {
        if {[lindex $sink 0] eq "port" && [south_port [lindex $sink 1]]} {
            return south_pins
        }
    }
    if {[bank_pin $driver_name]} {
        return spine
    }
    foreach name $sink_names {
        if {[bank_pin $name]} {
            return spine
        }
    }
    if {$driver_kind eq "port" || [llength [lsearch -all -index 0 $sinks port]]} {
        return other_ports
    }
    if {[string match u_linedata/* $driver_name] || [llength [lsearch -all -glob $sink_names u_linedata/*]]} {
        return linedata
    }
    return top_internal
}

proc channel_of {name} {
    foreach channel {m2s_req m2s_rwd s2m_ndr s2m_drs fab_req_atom fab_req_rd fab_req_wr fab_rsp_atom fab_rsp_rd} {
        if {[string match ${channel}_* $name]} {
            return $channel
        }
    }
    return other
}

# Finer groups: the channel of a south pin, the bank pin's bus, the lane
proc subclass_of {class driver_name sinks} {
    set names [concat [list $driver_name] [lmap sink $sinks {lindex $sink 1}]]
    switch $class {
        south_pins {
            foreach name $names {
                if {[south_port $name]} {
                    set source [expr {[string match u_linedata/* $driver_name] ? "linedata" :
                        ([string first / $driver_name] < 0 ? "pin" : "top")}]
                    return "[channel_of $name] from $source"
                }
            }
        }
        response_broadcast - fabric_request - spine {
            foreach name $names {
                if {[regexp {^u_bank\d/([a-z]+)_} $name -> bus]} {
                    return $bus
                }
            }
        }
    }
    return all
}

set detail [dict create]
set staged [dict create]
set nets_out [open $out_dir/repair_nets_${level}_$tag.csv w]
puts $nets_out "class,driver,sinks,hpwl_um,depth,[join $kinds ,],driver_x,driver_y"
set summary [dict create]
set original_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne ""} {
        if {[inserted_kind [$driver getInst]] ne ""} {
            continue
        }
        set master [[$driver getInst] getMaster]
        set driver_kind [expr {[$master isBlock] ? "partition" : ([$master isSequential] ? "register" : "gate")}]
        set driver_name [[$driver getInst] getName]/[[$driver getMTerm] getName]
        lassign [location $driver] driver_x driver_y
    } else {
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port $bterm
            }
        }
        if {$port eq ""} {
            continue
        }
        set driver_kind port
        set driver_name [$port getName]
        lassign [location $port] driver_x driver_y
    }
    set counts [dict create]
    set sinks {}
    trace $net 0 counts sinks
    if {![llength $sinks]} {
        continue
    }
    incr original_nets
    set xs [concat [list $driver_x] [lmap sink $sinks {lindex $sink 2}]]
    set ys [concat [list $driver_y] [lmap sink $sinks {lindex $sink 3}]]
    set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set depth [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 4}]]
    set class [class_of $driver_kind $driver_name $sinks]
    set subclass [subclass_of $class $driver_name $sinks]
    set row [list $class $driver_name [llength $sinks] [format %.1f $hpwl] $depth]
    set buffers 0
    foreach kind $kinds {
        set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        lappend row $count
        incr buffers $count
        dict incr summary "$class $kind" $count
    }
    dict for {key count} $counts {
        if {[llength $key] == 2} {
            dict incr staged "$class $key" $count
        }
    }
    lappend row [format %.1f $driver_x] [format %.1f $driver_y]
    puts $nets_out [join $row ,]
    dict incr summary "$class nets"
    dict incr detail "$class $subclass nets"
    set holds [expr {[dict exists $counts hold] ? [dict get $counts hold] : 0}]
    dict incr detail "$class $subclass buffers" [expr {$buffers - $holds}]
    dict incr detail "$class $subclass holds" $holds
    dict lappend detail "$class $subclass hpwl" $hpwl
    if {$buffers > 0} {
        dict incr summary "$class buffered"
        dict lappend summary "$class hpwl" $hpwl
        dict lappend summary "$class per_net" $buffers
    }
    dict lappend summary "$class all_hpwl" $hpwl
}
close $nets_out

# ----------------------------------------------------------------------------
# Port registers against their south pins
# ----------------------------------------------------------------------------
# The driver of a net behind inserted buffers and inverters; the flops'
# only output is QN, so an inverter stands behind most of them.
proc driver_through_buffers {net counts_name} {
    upvar 1 $counts_name counts
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set kind [inserted_kind [$driver getInst]]
        if {$kind eq "" && ![regexp {^INV} [[[$driver getInst] getMaster] getName]]} {
            return $driver
        }
        if {$kind ne ""} {
            dict incr counts $kind
        }
        set net ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return ""
        }
    }
}

# The register that takes an input port, or drives an output port, through
# inserted buffers, its distance to the pin and the buffers between them
set ports_out [open $out_dir/port_registers_${level}_$tag.csv w]
puts $ports_out "port,channel,direction,register,distance_um,buffers,pin_x,pin_y,register_x,register_y,logic_distance_um"
set port_summary [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![south_port $name] || [$bterm getNet] eq "NULL"} {
        continue
    }
    lassign [location $bterm] pin_x pin_y
    set counts [dict create]
    set register ""
    if {[$bterm getIoType] eq "INPUT"} {
        set sinks {}
        trace [$bterm getNet] 0 counts sinks
        set registers [lsearch -all -inline -index 0 $sinks register]
        if {[llength $registers] != 1} {
            continue
        }
        lassign [lindex $registers 0] kind register x y
        # the register's loads, as a centroid, for where the logic behind stands
        set inst [$block findInst [file dirname $register]]
        set load_x {}
        set load_y {}
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set load_counts [dict create]
            set loads {}
            trace [$output getNet] 0 load_counts loads
            foreach load $loads {
                lappend load_x [lindex $load 2]
                lappend load_y [lindex $load 3]
            }
        }
    } else {
        set driver [driver_through_buffers [$bterm getNet] counts]
        if {$driver eq ""} {
            continue
        }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        set register [[$driver getInst] getName]/[[$driver getMTerm] getName]
        lassign [location $driver] x y
        # the driver of the register's D pin, for where the logic before stands
        set load_x {}
        set load_y {}
        set data [[$driver getInst] findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
            set data_counts [dict create]
            set logic [driver_through_buffers [$data getNet] data_counts]
            if {$logic ne ""} {
                lassign [location $logic] logic_x logic_y
                lappend load_x $logic_x
                lappend load_y $logic_y
            }
        }
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set logic_distance ""
    if {[llength $load_x]} {
        set centre_x [expr {[tcl::mathop::+ {*}$load_x] / [llength $load_x]}]
        set centre_y [expr {[tcl::mathop::+ {*}$load_y] / [llength $load_y]}]
        set logic_distance [format %.1f [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]]
    }
    set buffers 0
    dict for {kind count} $counts {
        if {[llength $kind] == 1 && $kind ne "hold"} {
            incr buffers $count
        }
    }
    set channel [channel_of $name]
    set direction [string tolower [$bterm getIoType]]
    puts $ports_out [join [list $name $channel $direction $register [format %.1f $distance] $buffers \
        [format %.1f $pin_x] [format %.1f $pin_y] [format %.1f $x] [format %.1f $y] $logic_distance] ,]
    dict lappend port_summary "$channel $direction distance" $distance
    dict lappend port_summary "$channel $direction buffers" $buffers
    if {$logic_distance ne ""} {
        dict lappend port_summary "$channel $direction logic" $logic_distance
    }
}
close $ports_out

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc quantile {values share} {
    if {![llength $values]} {
        return "-"
    }
    set sorted [lsort -real $values]
    return [format %.0f [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]]
}

set report [open $out_dir/repair_nets_${level}_$tag.rpt w]
puts $report "Repair buffers of $level, $tag ([file tail $::env(DB)])"
puts $report "An original net runs from a driver that no repair added, through the added buffers, to its sinks;"
puts $report "its length is the half perimeter of the driver and the sinks."
puts $report ""
puts $report "Original nets with sinks: $original_nets"
puts $report ""
set classes {response_broadcast fabric_request south_pins spine test_and_reset linedata other_ports top_internal}
puts $report [format "  %-19s %6s %8s %8s %9s %10s %6s %8s %6s %6s %8s %6s %7s" class nets buffered rebuffer \
    load_slew max_length wire port_buf hold split "hpwl p50" "p90" "per net"]
foreach class $classes {
    if {![dict exists $summary "$class nets"]} {
        continue
    }
    set row [format "  %-19s %6d %8d" $class [dict get $summary "$class nets"] \
        [expr {[dict exists $summary "$class buffered"] ? [dict get $summary "$class buffered"] : 0}]]
    foreach kind {rebuffer load_slew max_length wire port_buf hold split} width {8 9 10 6 8 6 6} {
        append row [format " %${width}d" [expr {[dict exists $summary "$class $kind"] ? [dict get $summary "$class $kind"] : 0}]]
    }
    set hpwl [expr {[dict exists $summary "$class hpwl"] ? [dict get $summary "$class hpwl"] : {}}]
    set per_net [expr {[dict exists $summary "$class per_net"] ? [dict get $summary "$class per_net"] : {}}]
    append row [format " %8s %6s %7s" [quantile $hpwl 0.5] [quantile $hpwl 0.9] [quantile $per_net 0.5]]
    puts $report $row
}
puts $report "  buffered: nets with at least one added buffer, over which hpwl and per net are taken"
puts $report ""
puts $report "Added buffers by class, kind and stage (place / cts / route / eco)"
puts $report [format "  %-19s %-20s %-20s %-20s %-20s" class rebuffer load_slew max_length wire]
foreach class $classes {
    set row [format "  %-19s" $class]
    foreach kind {rebuffer load_slew max_length wire} {
        set cells {}
        foreach stage {place cts route eco} {
            lappend cells [expr {[dict exists $staged "$class $kind $stage"] ? [dict get $staged "$class $kind $stage"] : 0}]
        }
        append row [format " %-20s" [join $cells /]]
    }
    puts $report $row
}
puts $report ""
puts $report "Groups within the classes: nets, repair and hold buffers, half perimeter (um)"
puts $report [format "  %-19s %-26s %6s %8s %8s %8s %8s" class group nets repair hold "hpwl p50" "p90"]
foreach key [lsort [dict keys $detail "* nets"]] {
    set class [lindex $key 0]
    set group [join [lrange $key 1 end-1] " "]
    if {$class eq "top_internal"} {
        continue
    }
    puts $report [format "  %-19s %-26s %6d %8d %8d %8s %8s" $class $group [dict get $detail "$class $group nets"] \
        [dict get $detail "$class $group buffers"] [dict get $detail "$class $group holds"] \
        [quantile [dict get $detail "$class $group hpwl"] 0.5] \
        [quantile [dict get $detail "$class $group hpwl"] 0.9]]
}
puts $report ""
puts $report "Port registers against their south pins (um; buffers exclude hold buffers)"
puts $report [format "  %-14s %-7s %5s %9s %9s %9s %9s %11s" channel dir ports "dist p50" "p90" "max" "buf p50" "logic p50"]
foreach key [lsort [dict keys $port_summary "* distance"]] {
    lassign $key channel direction
    set distances [dict get $port_summary "$channel $direction distance"]
    set buffers [dict get $port_summary "$channel $direction buffers"]
    set logic [expr {[dict exists $port_summary "$channel $direction logic"] ? [dict get $port_summary "$channel $direction logic"] : {}}]
    puts $report [format "  %-14s %-7s %5d %9s %9s %9s %9s %11s" $channel $direction [llength $distances] \
        [quantile $distances 0.5] [quantile $distances 0.9] [quantile $distances 1.0] [quantile $buffers 0.5] [quantile $logic 0.5]]
}
close $report
puts [exec cat $out_dir/repair_nets_${level}_$tag.rpt]
