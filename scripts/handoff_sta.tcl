# ============================================================================
# handoff_sta.tcl : hand-off views read in a plain STA session
# ============================================================================
# Reads only the hand-off files and the kit's Liberty, in the order a chip
# team would.  The caller fails the run on any warning or error in the log.
set liberty_files   $::env(LIBERTY_FILES)
set netlists        $::env(NETLISTS)
set top             $::env(TOP)
set top_spef        $::env(TOP_SPEF)
set partition_spefs $::env(PARTITION_SPEFS)
set sdc             $::env(SDC_FILE)

# Libraries and netlists
foreach file $liberty_files {
    read_liberty $file
}
puts "handoff-sta: reading netlists"
foreach file $netlists {
    read_verilog $file
}
link_design $top

# Parasitics
read_spef $top_spef
foreach {instance file} $partition_spefs {
    read_spef -path $instance $file
}

# Constraints
read_sdc $sdc

# Timing
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts [format "handoff-sta: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
