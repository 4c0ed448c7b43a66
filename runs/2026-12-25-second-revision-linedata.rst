.. ============================================================================
.. 2026-12-25-second-revision-linedata.rst : rqc_linedata_r2 at 48%
.. ============================================================================

=====================================================
Second revision: line-data partition at 48%
=====================================================

The second revision's line-data partition keeps the base's width of
241.920 um, which its south pins set, and takes its height from the 48%
target: 70.470 um against 74.520 um in the base.  The SRAMs keep their
46.8 um at the north edge, so the logic strip beneath them lost 4 um of
its 25.6 um and the logic columns beside them rose from 33% to 41% of
their area in cells (own count on the clock tree databases).  The first
runs used the base's settings, with the 12 um M6 band left to the top
along the north edge.

::

    [INFO GRT-9038] Overflow: 17 tracks on 17 gcell edges, 17 edges short of tracks.
    [INFO GRT-1286] Routing has little room in the area from (0.0, 0.0) to
    (93.5, 70.5) um: 1593 nets must cross its edge ... Macros there:
    u_way0_hi.u_ram, u_way0_lo.u_ram.
    [ERROR GRT-0116] Global routing finished with congestion.

Every short edge lay at the pin edge of way 0's high SRAM (x = 93 um,
y = 21 to 52 um), where the SRAM's pins leave flat on M2 and M4 through its
hold buffers.  The base had no edge short, but its global route already
read 134% of what detailed routing can fill at the same place.  Each SRAM
exchanges data with all four 512-bit buses, which lie along the whole
south edge, so the wires between the west SRAMs and the buses further east
cross way 0's high SRAM on M6, the only free horizontal layer over it, or
run in the shorter logic strip.

The following table gives the runs.  Each used 4 threads and started from
the base's netlist.  Detailed routing markers are given after each pass.

=========================================  ===========  ==========================================
Run                                        Global       Detailed route, markers after each pass
                                           route
=========================================  ===========  ==========================================
48%, band, strip 4.32 um                   17 short     stopped at global route
48%, band, strip 4.32 um, overflow         17 short     8,047, 4,745, 4,304 (stopped)
allowed
48%, band, strip 8.64 um, overflow         10 short     19,887, 18,521, 5,938, 3,745, 3,830, 2,549,
allowed                                                 991, 2,505, 2,268, 2,788 (stopped)
46%, band, strip 8.64 um, overflow         none         15,593, 12,811, 3,913, 3,342, 3,286, 1,937,
allowed                                                 1,385, 678, 1,396, 1,357, 1,389, 1,610
                                                        (stopped)
48%, no band, strip 8.64 um                none         9,779, 5,763, 4,814, 3,440, 1,075, 167,
                                                        125, 29, 92, 52, 41, 17, 17 (stopped to
                                                        free the cores for the build)
=========================================  ===========  ==========================================

Most markers of the stalled runs were M6 shorts over the east part of way
0's high SRAM (x = 84 to 96 um, y = 20 to 60 um, 1,402 of 3,745 after the
third pass of the third run).  A wider hold strip moved the hold buffers
away from the pin edge and cut the short global edges from 17 to 10, but
left the detailed route where it was.  A partition sized at 46% with a
taller logic strip routed globally without a short edge and still stalled
near 1,400 markers, so the strip's height was not the whole cause.  Giving
the partition its own M6 over the top 10.5 um of the SRAMs, where the
band lay, let the wires cross the SRAM there, and the detailed route came
down to 17 markers in thirteen passes.

The second revision's line-data partition therefore leaves no band to the
top, and keeps the 8.64 um hold strip.  The top of the second revision
carries its east-west wires in the spine, the banks' bands and the strip.
The layout that the sign-off runs judged was built with these settings at
8 threads by make, and its figures are in the run table.
