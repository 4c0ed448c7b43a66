# ============================================================================
# settings.tcl : placement and scan settings of rqc_linedata
# ============================================================================

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers  M2-M6
set clock_layers   M4-M6
set place_density  0.55
set max_fanout     24

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Two chains on clk, cut from one serpentine.  No synchronizer.
set scan_exclude {}
set scan_chains  {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
}
