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
set port_buffer    BUFx2_ASAP7_75t_R

# Cells of the final layout over the core less the SRAMs
set target_utilization 0.44

# Strip kept free of cells at each SRAM pin edge in global placement, for
# the hold buffers of the SRAM inputs (about five buffers deep)
set hold_strip 4.32

# Band left to the top on the spine side
set top_band       {M6 north 12.0 bare}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Two chains on clk, cut from one serpentine.  No synchronizer.
set scan_exclude {}
set scan_chains  {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Skew is bounded so that port registers stay within the 30 ps that sign-off
# allows around the mean arrival.  LVT buffers keep the insertion delay, and
# with it the spread of the 5% derate, small.  Times in ps.
set clock_root_buffer    BUFx12_ASAP7_75t_L
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sram_clock_buffer    BUFx8_ASAP7_75t_L
set sram_clock_target    -10
set clock_max_skew       25
set clock_max_slew       60
set setup_margin         10
set hold_margin          5
set hold_buffer_percent  40
