.. ============================================================================
.. 2026-12-25-top-first-placement.rst : first placement of rqc_top
.. ============================================================================

================================
First placement of rqc_top
================================

The top was placed with the views of the placed partitions: the bank at a
TRACKER_DEPTH of 40 (135.216 x 134.460 um) and the line-data partition
(241.920 x 68.850 um).  The outline follows from them at 551.664 x
222.750 um, an aspect of 2.48 against the plan's 2.2, because the bank row
is 547 um wide.

The placement met setup at SS.  The worst paths run from the banks' scan
outputs to the top's scan ports (77 ps of slack) and inside the answer unit
(136 ps).  The placement check passed: the south edge in the network stop's
order, every channel between partitions at most 10.8 um, eight chains with
the top's own two on clk (5,590 flops) and pclk (78 flops).

================  ================
Figure            Value
================  ================
Die (um)          551.664 x 222.750
Top cells placed  20,686
Top cell area     3,254.8 um2
WNS, TNS (ns)     0.000, 0.000
Worst hold (ns)   -0.005
================  ================

These figures rest on the partitions' abstracts, written from placed
layouts with ideal clocks and typical-only SRAM views, so they are
estimates.  Paths inside the partitions are not timed here.
