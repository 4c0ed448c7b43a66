# ============================================================================
# settings.tcl : placement and scan settings of rqc_bank
# ============================================================================

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers  M2-M6
set clock_layers   M4-M6
set place_density  0.62
set max_fanout     24
set port_buffer    BUFx2_ASAP7_75t_R

# Cells of the final layout over the core less the SRAMs
set target_utilization 0.51

# Outline at RTL freeze (commit 4659f3e), which the specification's limits
# hold as a die-area goal.  The entry-rule change after the freeze added
# cells enough to move the sizing rules' width by one site.
set frozen_outline {99.792 83.970}

# Band left to the top on the spine side
set top_band       {M6 south 36.0 straps}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# One chain on clk.  The bank holds no synchronizer.
set scan_exclude {}
set scan_chains  {{scan_in scan_out clk}}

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
