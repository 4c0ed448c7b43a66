.. ============================================================================
.. 2026-12-25-linedata-outline.rst : line-data outline from its netlist
.. ============================================================================

=====================================
Line-data outline from its netlist
=====================================

The first placement of ``rqc_linedata`` used a fixed outline of
241.92 x 68.04 um, taken from the plan's first cut.  It placed without a
setup miss, but its utilization read 46.2% against the 44% target.

The netlist and scan twins held 3,894 um2 of cells and the placed layout
4,271 um2, a growth of 1.10 from taps, fan-out trees and repair buffers.  The
outline is now derived from the netlist at that growth (flow datasheet,
section 2), and the RTL had changed between the runs (8,905 to 8,395
flops), which a fixed outline would not have followed.

The figures before and after are given in the following table.

====================  ==================  ==================
Figure                First cut           Sized from netlist
====================  ==================  ==================
Die (um)              241.920 x 68.040    241.920 x 68.850
Cells placed          23,015              21,780
Cell area (um2)       4,423.6             4,257.9
Utilization           46.2%               43.6%
WNS, TNS (ns)         0.000, 0.000        0.000, 0.000
Worst hold (ns)       -0.006              -0.006
====================  ==================  ==================

The placement check of the floorplan and scan targets passed on the second
run.  Hold is read with ideal clocks and is left to the clock tree step,
which has not run.
