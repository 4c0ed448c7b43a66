# ============================================================================
# query.tcl : design objects by master and name
# ============================================================================

# Instances whose master name matches the pattern, by instance name.
proc insts_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The one instance of a master; anything else is an error.
proc the_inst_of_master {pattern} {
    set found [insts_of_master $pattern]
    if {[llength $found] != 1} {
        error "expected one instance of $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Soft placement blockage in um: the global placer keeps logic out, while
# repair and legalization may still use the room.
proc soft_keepout {x_low y_low x_high y_high} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
        [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]]
    $blockage setSoft
    return $blockage
}

# Width and height of an instance's master in um.
proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
