# ============================================================================
# scan_swap.tcl : replace plain flops by their scan twins
# ============================================================================
# Every DFFHQNxN becomes SDFHxN of the same threshold, in place and under the
# same name, with SE on scan_en and SI left open for the stitch after the
# first placement.  The caller sets scan_exclude to instance patterns that
# keep their plain flop (synchronizers).
set block      [ord::get_db_block]
set db         [ord::get_db]
set scan_net   [$block findNet scan_en]
set swapped    0
set excluded   0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
        continue
    }
    set name [$inst getName]
    set keep_plain 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set keep_plain 1
        }
    }
    if {$keep_plain} {
        incr excluded
        continue
    }

    # nets of the plain flop
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }

    # new cell under the old name
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${vt}]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_net
    incr swapped
}

puts "scan swap: $swapped flops to scan flops, $excluded kept plain"
if {$swapped == 0} {
    error "scan swap: no flop was swapped"
}
