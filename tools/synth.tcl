# ============================================================================
# synth.tcl : gatesyn synthesis of one level at SS
# ============================================================================
set top      $::env(LEVEL)
set out      $::env(OUT_DIR)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir  $::env(PLATFORM_DIR)/lef

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner of every threshold in SYNTH_VT, RVT first so that its units
# rule.  Macro views come last because their Liberty is in ns.
foreach vt $::env(SYNTH_VT) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
    }
}
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}

# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the scan swap.
# Scan flops come only from the swap, and clock gates only from the RTL.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4* DFFLQx4* DFFLQN* SDF* ICG* DHL* DLL*
}

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------
# Keep every register of the text under its own name and polarity, so the
# RTL check of sign-off and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set read_words [list -top $top]
foreach box $::env(BLACKBOXES) {
    lappend read_words -blackbox $box
}
read_rtl {*}$read_words {*}$::env(RTL_FILES)

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
synthesize -stages $out/stages

report_results                 > $out/results.txt
report_estimate -path_count 4  > $out/estimate.txt
report_cell_usage              > $out/cells.txt
report_checks -path_count 20   > $out/paths.txt
write_register_record          $out/registers.tsv
write_netlist                  $out/$top.v
