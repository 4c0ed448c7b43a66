# ============================================================================
# settings.tcl : placement and scan settings of rqc_top
# ============================================================================

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M4-M7
set place_density  0.35
set max_fanout     24

# The placer's own buffering is not kept: it added a third to the cell area
# at an overflow of 0.48, where wires are still far from their final
# lengths.  Repair after placement buffers what the placed nets need.  The
# partitions keep it, since without it the repair on the global routes
# swapped 4,900 cells of a bank to LVT.
set place_keep_resize 0
set port_buffer    BUFx2_ASAP7_75t_R

# The global router keeps a quarter of each layer's tracks in hand: with
# all of them counted, its clean result left 164,066 markers to the
# detailed router, most of them shorts on M6 beside the spine.  The few
# tracks that it still lacks at the spine's ends then lie within that
# reserve, so the detailed router decides.
set route_adjustment 0.25

# No design repair on the global routes: over the partitions it buffered
# 22,553 nets and took the worst setup slack from -112 to -1,839 ps, which
# timing repair then brought back only to -103 ps.  Timing repair alone
# reached +41 ps.  Slew and load are repaired after the detailed route.
set route_design_repair 0

# Nor timing repair: on the global routes' parasitics the top's registers
# were clocked 82 ps later at FF than extraction gives.  Setup repair there
# padded 1,173 scan inputs for hold that the routed layout meets, and then
# inserted 16,438 buffers to win back the setup it had lost.  The routed
# repair closes setup and hold on extracted wires instead.
set route_timing_repair 0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 5 run inside the partitions.  The top's own registers form
# chain 6 on clk and chain 7 on pclk.  Synchronizers and the reset unit stay
# out of the chains, so no chain ends on a synchronizer's first stage.
set scan_exclude {
    u_apb.u_ack_sync.*
    u_apb.u_core_reset_sync.*
    u_registers.u_request_sync.*
    u_reset.*
}
set scan_chains {
    {scan_in[6] scan_out[6] clk}
    {scan_in[7] scan_out[7] pclk}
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
