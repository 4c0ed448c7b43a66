.. ============================================================================
.. 2026-12-25-second-revision-top.rst : rqc_top_r2 layouts
.. ============================================================================

=====================================================
Second revision: the top
=====================================================

The second revision's top keeps the base's width and takes 91.9% of its
height (171.450 um).  Its partitions are shorter by less than 8%, because
their SRAMs keep their heights, and the spine keeps its 12 um, so almost
all of the 15.12 um that the DMA strip takes comes out of the strip of
port registers beneath rqc_linedata: 7.872 um against the base's
13.824 um.  The layouts below used the second revision's partitions of
the same commits, and 8 threads.

1 First layout
==============

Banks at 55% (99.792 x 78.840 um), rqc_linedata at 48% with no band left
to the top, the strip at 7.872 um, the base's top settings (placement
density 0.35, a quarter of each layer's tracks in hand).

::

    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 135%
    near (294.1, 6.8) um. With 5594 tracks over 115% and 0 gcell edges short of free tracks
    setup_SS_ns      -0.480   (global route)
    [WARNING GRT-9012] 19% of the die asks for more than detailed routing can fill, up to 703%
    near (258.8, 8.0) um. With 102658 tracks over 115% and 58358 gcell edges short

The global route was full in the strip under the east half of
rqc_linedata, where the fabric header pins are, but had no edge short.
Timing repair on its parasitics then buffered 239 failing endpoints at
-480 ps and overfilled the strip.  The detailed router read 182,685,
96,142, 286,694, 96,167 and 95,766 markers in its first passes, and the run
was stopped.

2 Second layout
===============

Banks at 56%, the top of their window (99.792 x 77.760 um), which gives
the strip 9.024 um, a placement density of 0.30 and 15% of the tracks in
hand.  The global route again read 135% at most before the repair, the
setup slack was -529 ps, and the repair took the strip to 351% with 3,829
edges short.  The detailed router ended with 125,989 markers.

3 Third layout
==============

As the second, with no timing repair on the global routes, so that the
detailed router takes the placement's routes and timing is repaired after
it.  The global route was the second's (135% at most, no edge short,
-529 ps), and the detailed router still ended with 98,439 markers after
76,515, 397,816, 63,662, 57,184, 152,038, 43,967 and 43,858 in its passes.
Of the 43,830 markers of its report 38,364 lay in the strip (y below
9.024 um), 21,718 of them M6 shorts.

4 Outcome of the first three
============================

The following table gives the three layouts.

==========  =========  ==========  ===========  =========  ============
Layout      Strip      Global      Setup at     After      Detailed
            (um)       route       global       repair     route left
                       (max)       route (ps)
==========  =========  ==========  ===========  =========  ============
first       7.872      135%        -480         703%       stopped
second      9.024      135%        -529         351%       125,989
third       9.024      135%        -529         no repair  98,439
==========  =========  ==========  ===========  =========  ============

All three failed in the strip beneath rqc_linedata, where the top's port
registers and the header pins of the fabric and CXL.mem channels lie, and
where the base's top, with a strip of 13.824 um, already had its tightest
place (142%).  The strip carries the east-west wires of the header buses
and the port registers' local wiring on M2, M4 and M6, and a strip of
9 um has two thirds of the base's tracks.  The partitions cannot give it
more: the banks are at the top of their window, and rqc_linedata at 48%
needs its own M6 and its SRAMs keep their 46.8 um.  None of the three
changed the floorplan.

5 Cause
=======

The third layout was placed again at 4 threads, with the same result, and
its nets were traced through the repair buffers to their logic.  At
x = 300 um 533 such nets ran east-west in the strip, and 486 at
x = 230 um.  The following table gives the largest groups at x = 300 um.

=============================================================  =====
Nets crossing the strip at x = 300 um                          Nets
=============================================================  =====
Fabric request headers, pins at 195 to 205 um to registers     96
in the south-east region
Fabric response headers, pins at 262 to 270 um to registers    52
near 324 um
Response broadcast to the four banks, buffered along the       55
strip
Write header pipeline (u_wr_header) and its gates              about 50
Other logic and repair buffer chains to the south-east region  about 280
=============================================================  =====

The fabric logic stands in the south-east region: 2,497 of the 3,163
registers of u_fabric_req, the port registers u_atom_port and u_rd_port
at x = 347 to 377 um, 150 um east of their pins, and the 300 registers of
u_wr_header strung along the strip from x = 67 to 343 um.  The spine takes
at most 30% cells and no other rows lie near the fabric pins, so every
wire between this logic and the header pins at x = 194 to 270 um runs in
the strip.  The base's strip carries the same wires in 13.824 um.

The global route's congestion report held 4,099 gcells, 3,603 of them
horizontal ones in the strip with 7,980 tracks over, against 307 in the
spine.  The project's spine check, pointed at the strip's band with cuts
every 30 um, read up to 79% of the strip's M2, M4 and M6 tracks at one
cut and 85% of M4 alone.  The detailed router's markers lay in the
strip's top gcell row, beneath rqc_linedata's south edge, and half of them
were M6 shorts.

6 Fourth layout: header port registers beneath their pins
==========================================================

Each group of header pins got an exclusive region in the strip beneath it,
2 um wider than the pins on each side, which held its 689 port registers
and output inverters.  The fabric request registers then stood under their
pins, but their inputs still came from the arbiters in the south-east
region along the strip, and the wires gathered at the regions.  The global
route found 10% of the die fuller than detailed routing can fill, up to
280% at rqc_linedata's south-west corner, with 3,965 gcell edges short of free
tracks, and a setup slack of -474 ps.

The regions were dropped.

7 Strip and spine
=================

rqc_linedata was moved north in steps of 0.192 um, which keep its west
pins on the top's tracks, so that the strip grows and the spine shrinks by
the same height.  Every other setting stayed as in the third layout, and
timing was repaired on the global routes again.  Each move was placed with
make THREADS=4 cts-rqc_top_r2 and routed globally, with the repair, by the
route stage's first half in a scratch session.  The move of 1.920 um is
the one of commit 0607874, whose own route stage gave the same figures.
The strip's column comes from the project's spine check with its band set
to the strip (SPINE_BAND) and a cut every 30 um.  The following table
gives the global routes, each judged before its repair apart from the
second setup figure.  Gcell edges over are those over the capacity less
the tracks kept in hand.  The strip and spine columns give the most
crossings at any cut as a share of the band's M2, M4 and M6 tracks
together, and of the worst layer, as the project's spine check counts
them.

==========  ======  ======  ===========  ==========  ============  ===========  ===========
Move (um)   Strip   Spine   Gcell edges  Worst       Setup (ps),   Strip use    Spine use
            (um)    (um)    over         gcells      before/after  all/worst    all/worst
==========  ======  ======  ===========  ==========  ============  ===========  ===========
0           9.024   12.000  7,214        135%        -529 / none   79% / 85%    66% / 73%
1.920       10.944  10.080  138          under 115%  -208 / +14    63% / 68%    64% / 70%
2.304       11.328  9.696   174          under 115%  -303 / -114   62% / 66%    68% / 75%
2.880       11.904  9.120   248          under 115%  -105 / -34    66% / 70%    65% / 71%
4.032       13.056  7.968   1,195        130%        -354 / -135   not read     not read
==========  ======  ======  ===========  ==========  ============  ===========  ===========

No gcell edge was short of free tracks in any of these.  At 4.032 um the
spine became the crowded band, with its worst place at u_bank1's fabric
pins, and the repair took it to 147%.  At 1.920 um both bands stay near
two thirds of their tracks and the repair met setup, so this move was
laid out in full.  The spine check's rule of 70% of each layer is read at
the worst layer, which is 70.3% on M2 at rqc_linedata's west end, against
73.2% in the third layout.

8 Detailed routes
=================

The move of 1.920 um, with the third layout's settings and timing repair
on the global routes, was routed at commit 0607874 by make THREADS=4
route-rqc_top_r2 (ninth layout).  The first detailed route left 51 markers, and the three rounds
of repair on the routed wires 46.  Setup and hold were met at both
corners, with +45.6 ps of setup and +6.5 ps of hold on the routed
wires' own parasitics, and five pins stayed past their slew or load limit.

::

    route: 46 violations left

Every marker lies at a bank's south edge (y = 91.52 to 91.56 um), where
the top's wires reach the bank's pins: 44 shorts with the bank (34 on M6,
10 on M4) and 2 cut spacing faults on V5.  The bank's abstract blocks
M4 over the whole bank and M6 within 0.5 um of that edge, so its pins can
be reached on M3 and M5 alone, and the router landed some of them from M4
and M6.  The third layout already had 373 markers on that edge, among
its 43,830.  The strip itself was clean.

Three more routes tried to clear that edge.  A quarter of the tracks in
hand, as in the base's top, left 52 markers after the first detailed
route, again at the bank edges, and the run was stopped in its repair.
Moves of 1.536 and 1.152 um, routed with 2 threads each so that they ran
side by side, gave 2,343 and 840 gcell edges over at global route (the
placement differs with the thread count), and their first detailed routes
left 200 markers (55 at the bank edges, the rest in the strip) and 47 (44 at the bank edges).  Both were stopped in
their repair.

The following table gives the routed layouts.

==================  =====  =====  ===========  ============  ===========  =======
Layout              Move   Adj.   Gcell edges  Setup at      First        Left
                    (um)          over         global route  detailed
                                               (ps)          route
==================  =====  =====  ===========  ============  ===========  =======
third               0      0.15   7,214        -529          43,858       98,439
ninth               1.920  0.15   138          -208 / +14    51           46
tenth               1.920  0.25   5,170        -244          52           stopped
1.536, 2 threads    1.536  0.15   2,343        -265          200          stopped
1.152, 2 threads    1.152  0.15   840          -150          47           stopped
==================  =====  =====  ===========  ============  ===========  =======

9 Outcome
=========

The strip's congestion came from the fabric logic's place in the
south-east region, whose wires to the header pins under the middle of
rqc_linedata all ran in the strip, and a strip of 9.024 um has too few
tracks for them.  Moving rqc_linedata 1.920 um north, into the spine,
takes the strip to 10.944 um and the spine to 10.08 um.  The global route
then holds both near two thirds of their tracks and meets setup after its
repair, and the detailed route leaves 46 markers instead of 98,439, none
of them in the strip.

The top of the second revision is still not closed.  Its route stage stops
on the 46 markers at the banks' pin edges, so the scan shift repair, the
final stage, the views and the sign-off run were not reached, and neither
the slack nor the electrical checks of sign-off have run on this level.
The route stage's own figures are setup +40 ps and hold +30 ps at SS,
+311 ps and +7 ps at FF, and slew above the limit on the test_mode pins of
u_bank1 to u_bank3 (up to 509 ps against 320 ps), the unbuffered net that
the base's top lists too.  Clearing the bank edge needs the top's wires to
reach the bank pins on M5 and M3 alone, which none of these runs tried.
