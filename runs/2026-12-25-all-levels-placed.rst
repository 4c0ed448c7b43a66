.. ============================================================================
.. 2026-12-25-all-levels-placed.rst : every level placed from one checkout
.. ============================================================================

=====================================
Every level placed from one checkout
=====================================

All three levels were built from a clean checkout through placement at
8 threads, after the bank's RTL moved the ring base, size and limits from
every tracker entry into the descriptor SRAM.  The bank kept its default
TRACKER_DEPTH of 40.  Every level met setup at SS with its functional SDC,
and each placed DEF passed the floorplan and scan check.  The bank's placed
netlist was proved equal to its RTL with ``scan_en`` held at 0.

The figures are given in the following table.

==============  ==========  =================  ==========  ============  ======
Level           Synthesis   Die (um)           Cells       Utilization   WNS
                cells                          placed                    (ns)
==============  ==========  =================  ==========  ============  ======
rqc_bank        31,903      109.296 x 109.080  37,918      50.0%         0.000
rqc_linedata    16,602      241.920 x 68.850   21,865      43.5%         0.000
rqc_top (own)   12,033      447.984 x 197.370  21,396      none          0.000
==============  ==========  =================  ==========  ============  ======

The least setup slacks are 35.6 ps in the bank
(``u_load_queue.issue_ptr[0]`` to ``s2_claims[5]``), 192.8 ps in the
line-data partition (``u_verdict_buffer.head[2]`` to the SRAM
``u_way1_lo.u_ram``) and 126.4 ps at the top (``u_bank3`` to
``scan_out[3]``).  Hold reads -10 ps at most with ideal clocks.  The top's
aspect is 2.27 against the plan's 2.2.

The scan chains hold 6,202 flops in the bank, 4,197 and 4,198 in the
line-data partition, and 5,590 (clk) and 78 (pclk) at the top.

The bank's synthesis at this RTL gave 21,163 cells at a depth of 24 and
26,016 at 32 (RTL of the same day, before its last commit), so a depth of
24 brings it nearest the estimate of 20,000.  The placed bank of 37,918
cells is under the limit of 40,000.

The top's timing rests on the partitions' placed abstracts, and every
level's on ideal clocks and typical-only SRAM views, so all figures are
estimates.  No clock tree, routing or hold repair has run.  The full CI set
(``make ci``) took 20 minutes 24 seconds at 8 threads on the earlier bank
RTL of 48,804 cells, 12 minutes of it in the sign-off command's early
checks, and its bank flow with the equivalence check took 203 s.  On this
RTL the bank flow with the equivalence check took 130 s.
