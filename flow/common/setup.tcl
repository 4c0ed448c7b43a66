# ============================================================================
# setup.tcl : technology, cell and macro views of one corner
# ============================================================================
set platform  $::env(PLATFORM_DIR)
set corner    [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set vt_list   $::env(LAYOUT_VT)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
foreach vt $vt_list {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set views [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
        read_liberty [lindex $views 0]
    }
}

# The SRAMs have one typical view for every corner, derated in the SDC.
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}

# ----------------------------------------------------------------------------
# Wires and cells for repair
# ----------------------------------------------------------------------------
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* SDF* ICG* DHL* DLL*}
