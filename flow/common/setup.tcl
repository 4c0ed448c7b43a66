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
# One corner a session, or several from TIMING_CORNERS (slow first) where
# setup and hold are repaired together.  The SRAMs have one typical view for
# every corner, derated in the SDC.
proc read_corner_views {corner {scene ""}} {
    set scene_words [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach vt $::vt_list {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            set views [lsort [glob $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
            read_liberty {*}$scene_words [lindex $views 0]
        }
    }
    # A partition's views are named by corner; the SRAMs have one view.
    foreach view $::env(MACRO_LIBS) {
        read_liberty {*}$scene_words [regsub {_SS\.lib$} $view _${corner}.lib]
    }
}

if {[info exists ::env(TIMING_CORNERS)] && [llength $::env(TIMING_CORNERS)] > 1} {
    set timing_corners $::env(TIMING_CORNERS)
    define_corners {*}$timing_corners
    foreach timing_corner $timing_corners {
        read_corner_views $timing_corner $timing_corner
    }
} else {
    set timing_corners [list $corner]
    read_corner_views $corner
}

# ----------------------------------------------------------------------------
# Wires and cells for repair
# ----------------------------------------------------------------------------
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* SDF* ICG* DHL* DLL*}
