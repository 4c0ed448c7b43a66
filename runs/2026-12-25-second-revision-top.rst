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

10 Bank pin edge
================

The 46 markers of the ninth layout lie on 44 nets, eleven for each bank,
and each net ends at one of the same eleven M5 pins of its bank: an_crd,
an_line[2], cfg_rdata[0], ratom_tag[0], ratom_tag[6], rd_addr[11],
rd_addr[29], wr_seq[0], wr_seq[10], wr_seq[14] and wr_seq[24].  In the
bank's LEF each of these pins has a wire of another net of the bank kept
blocked inside its notch, 0.024 um beside the pin and from 0.037 um above
the bank's edge up.  rqc_bank_r2's LEF has 18 M5 pins with such a wire
0.024 um beside them, and the base's rqc_bank 18 others.

The router's wires to _07133_ (u_bank0/an_crd, pin at x = 8.364 um) were
read from the ninth layout's routed database.

::

    M5   8.352 91.317  8.376 91.400    the top's wire up from the spine
    M7   8.320 91.328  8.352 91.552    over the gap
    M6   8.309 91.520  8.387 91.552    short with the bank's M6 blockage
    V5   at (8.364, 91.536)            into the pin
    M5   8.352 91.509  8.376 91.563    inside the pin, beside the bank wire at 8.400

Nothing of the top blocks the straight M5 approach.  The only supply
shape within 0.25 um is an M9 strap, the notch is open 0.072 um on both
sides of the pin up to the bank wire, which stands 0.024 um east of it,
and the nearest M5 wires of other nets run 0.17 um away.  The difference lies in where the top's wires end inside
the pin.  The following table gives the wires into the 18 pins of each
bank, 72 in all, as read from the routed databases.

==========================  ===========  ======================  =============
Top                         Banks at     Wire on M5 ends         Dropped from
                            (um)         above the bank edge     M4 or M6
==========================  ===========  ======================  =============
Base (rqc_bank's 18 pins)   100.344      0.036 um (72)           none
Ninth layout                91.494       0.054 um (24),          44
                                         0.018 um (4)
Twelfth layout              91.512       0.036 um (72)           none
==========================  ===========  ======================  =============

With the banks at 91.494 um the top's M4 and M6 tracks stand 0.018 um
lower against the bank's edge than in the base, and the router no longer
ended its M5 wires just below the bank wire.  It drew some into the pin
beside that wire, up to the M6 track at 91.536 um, and landed the others
from above.  The 34 M6 shorts and the 2 V5 cut spacing faults are the V5
landings from M6, which the bank blocks within 0.5 um of its edge.  The 10
M4 shorts are wires that came up on M3 in the notch of a neighbouring M3
pin and crossed to the M5 pin on M4, which the bank blocks over its whole
area (u_bank0/an_line[2]: M3 up to 91.557 um, M4 at 91.548 um, V4 in the
pin).

The period of the M4 (0.048 um) and M6 (0.064 um) tracks is 0.192 um.
The base's banks stand 0.120 um past a multiple of it and the ninth
layout's 0.102 um, so the banks were raised by 0.018 um to 91.512 um.  The
spine grows to 10.098 um, the north margin shrinks to 2.178 um (the edge
margin is 2.16 um), and no pin of the outline moves.

11 Eleventh layout
==================

The banks at 91.512 um, with every other setting of the ninth layout, were
laid out at commit d2cf72a by make THREADS=4 route-rqc_top_r2 and then
views-rqc_top_r2, which runs the eco, final and views stages.  The raised
banks change the placement, whose global route was worse than the ninth's
but still had no gcell edge short of free tracks.

::

    [INFO GRT-9038] Overflow: 620 tracks on 603 gcell edges, 0 edges short of tracks.
    setup_SS_ns      -0.268   (global route, before repair)
    [WARNING GRT-9012] 8% of the die asks for more than detailed routing can fill, up to 133%
    near (306.7, 87.8) um. With 5033 tracks over 115% and 0 gcell edges short of free tracks
    route: 0 violations left

The repair on the global routes left one endpoint 8.9 ps short of its
10 ps margin.  The first pass of the detailed route read 2,854 markers,
and the route reached none after 48 passes, in 1 minute 49 seconds.  Each
of the eleven pins above is now reached on M5 alone, with a wire that ends
at 91.548 um, 0.036 um inside the bank (u_bank0/an_crd on M5 from 83.520
to 91.548 um).  The stages from the floorplan to the route took 7 minutes
15 seconds.

The eco stage buffered the test_mode and scan_en trees (455 nets, 110
buffers), the shift repair inserted 235 hold buffers for 11 endpoints at
up to -62 ps, and the final stage passed its antenna, placement and
supply checks.  The sign-off command's slack and electrical checks
(signoff run signoff/rqc_top_r2.toml --only slack,electrical -j 4) then
passed slack and failed slew at SS in both modes.

::

    FAIL  electrical   11 of 13 items passed, 252 s
            fail slew/func/SS: 13 pins over; worst rebuffer21030/A 0.3745 ns (at most 0.32), u_bank2/wr_seq[4] 0.3729 ns (at most 0.32)
    PASS  slack        45 of 45 items passed, 252 s

The 13 pins lie on 8 nets, long wires from the spine to bank pins and
the repair buffers along them.  The repair after the detailed route had
stopped after its third round, which it undid.  The ninth layout had left
five pins past their limit, in another placement.

12 Slew repair on single nets
=============================

The eco stage of the second revision's top now runs a slew repair after
the limits repair (flow/rqc_top_r2/eco_slew.tcl), on the same terms: the
routed wires are extracted, the nets with a pin over the limit are
repaired with a margin of 15%, every other net keeps its route and every
placed cell its place, and only nets whose pins changed are routed again.
A cell on those nets that the repair resizes has all its nets routed
again.  The base levels' eco stages are unchanged.

The new script changes every stamp of the level, so the twelfth layout,
at commit 24eca05 by make THREADS=4 views-rqc_top_r2, was laid out again
from the floorplan.  It placed and routed exactly as the eleventh, with
the same cell count and figures at every stage up to the route.

::

    eco: 8 nets over the slew limit
    [INFO RSZ-0038] Inserted 16 buffers in 9 nets.
    eco: 0 cells on those nets resized
    eco: 24 nets to route again
    eco: 0 violations left

The final stage reports no pin over a limit, and the sign-off command's
slack and electrical checks pass.  The following table gives both
layouts against the ninth.

==========================  ==============  ==============  ==============
Figure                      Ninth           Eleventh        Twelfth
==========================  ==============  ==============  ==============
Banks at (um)               91.494          91.512          91.512
Spine (um)                  10.080          10.098          10.098
Gcell edges over            138             603             603
Setup at global route (ps)  -208            -268            -268
First detailed route left   51              0               0
Router markers left         46              0               0
Stage reached               route (failed)  views           views
Setup SS, flow (ps)         +40             +51             +51
Hold FF, flow (ps)          +7              +9              +9
Cells                       32,868          33,840          33,856
Setup SS, sign-off (ps)     not run         +82.6           +82.3
Hold FF, sign-off (ps)      not run         +9.3            +9.3
Slew at SS, sign-off        not run         13 pins over,   0 pins over,
                                            worst 374.5 ps  worst 316.8 ps
==========================  ==============  ==============  ==============

The slew check passes with 3.2 ps in hand at rebuffer4057/A.  Setup in
sign-off is +243 ps at TT and +323 ps at FF, and hold is +31 ps at SS and
+15 ps at TT.  Capacitance stays under a fifth of its limit at every
corner.

13 Checks of the twelfth layout
===============================

The twelfth layout was judged by the sign-off command and the project's
own checks, each pointed at this build.  It was built again at commit
b59b14d, which changes a comment of the floorplan script, and every
stage's figures and the slack and electrical results came out the same.
The following table gives the results.

===============================================  ========  ==============================================
Check                                            Result    Figure
===============================================  ========  ==============================================
signoff --only slack,electrical -j 4             pass      setup +82.3 ps (SS), hold +9.3 ps (FF),
                                                           slew 316.8 ps at most (320)
signoff --only routing,antenna,placement,        pass      no rule violation, short or open, and the
macros,grid -j 4                                           placement, macros and grid clean
signoff --only clocks,sdc,constrained,           pass      port skew 24.0 ps at SS (58.8), clock pin
exceptions -j 4                                            slew 24.4 ps at TT (60), latency 543 ps
make pins-compare (base: the base's final top)   pass      2,500 south and 103 west pins equal
make flat-timing REVISION=_r2                    pass      setup +33.5 ps (SS), hold +9.3 ps (FF)
make scan-shift-rqc_top REVISION=_r2             pass      all 8 chains, 5,590 flops in the longest
make layout-checks REVISION=_r2                  fail      spine 74.3% of M4 tracks (70%)
===============================================  ========  ==============================================

The routing check first failed only on the pending row of the 46
markers, which nothing failed under any more, and passed once the row was
taken out.  The antenna check has nothing to judge on ASAP7.  The other layout
checks pass: utilization 55.5% and 48.2%, no SLVT cell, a widest channel
of 10.098 um and FF hold at the SRAM inputs of 20.5 and 27.6 ps.  The
sign-off command's drc, lvs, ir, power, corners, parasitics and levels
checks and its RTL checks were not run on this layout.  The level check
cannot pass while rqc_linedata_r2 (slew) and rqc_bank_r2 (mutants) are
open.

The spine check reads the global route before its repair.

::

    cut                     x um  layer  crossings  tracks   use %  result
    u_bank0-u_bank1      103.170  M4           151     214    70.6  FAIL
    u_bank1-u_bank2      205.200  M2           190     266    71.4  FAIL
    u_bank2-u_bank3      306.660  M4           159     214    74.3  FAIL
    u_bank2-u_bank3      306.660  M6            98     160    61.2  pass
    u_bank2-u_bank3      306.660  all          433     640    67.7

The spine carries two thirds of its tracks at every cut, as in the ninth
layout (64%, with 70.3% on M2 at the worst layer), but the global router
fills M2 and M4 further than M6.  Reserves set by layer were tried, with
the global route alone in a scratch session and once in a routed layout
(the thirteenth, with a copy of the route script that sets each layer's
reserve).  The following table gives them.

========================  ===========  ====================  ====================
Reserve M2 / M4 / M6      Timing       Spine, worst cut      Strip, worst cut
                          loaded
========================  ===========  ====================  ====================
0.15 / 0.15 / 0.15        no           73.8% M4              65.9% M4
0.20 / 0.25 / 0.05        no           68.8% M2              65.7% M2
0.20 / 0.25 / 0.05        yes (flow)   72.0% M4              not read
0.20 / 0.30 / 0.00        yes          69.9% M2              69.2% M6
0.25 / 0.30 / 0.05        yes          72.5% M6              73.4% M6
========================  ===========  ====================  ====================

With the timing constraints loaded, as in the route stage, the worst cut
moves between layers and into the strip, and only a reserve of none on
M6 stayed under 70%, by 0.1 points in the spine and 0.8 in the strip.
The thirteenth layout's first detailed route left no marker after
90 seconds, and its first repair round placed 2,093 repeaters and started
again at 15,778 markers.  It was stopped at 73 markers, since its spine
had failed, and the copy of the route script was taken out again.  The
spine check's miss stays listed.

14 Outcome
==========

The 46 markers came from the banks' height against the top's tracks.  At
91.494 um the router no longer ended its M5 wires below the bank wires
that stand 0.024 um beside 18 M5 pins of each bank, and it landed 44 of
those wires from M6 or M4, which the bank blocks at its edge.  Raising the
banks by 0.018 um restores the base's phase, the wires end 0.036 um
inside the pins as in the base, and the route leaves no marker.  A slew
repair of single nets in the eco stage took the 13 pins over the slew
limit to none.

The second revision's top now has a final layout and hand-off views
(commit 24eca05, make THREADS=4 views-rqc_top_r2).  Its slack,
electrical, routing, placement, macro and grid checks pass, as do the
pin comparison, flat timing and the scan shift, and the clock, SDC,
constraint and exception checks.  Open on this level: the spine check
(74.3% against 70%), the checks of the sign-off command that were not
run (drc, lvs, ir, power and the RTL checks among them), and the level
check, which waits for both partitions.

15 Supply grid and sign-off
===========================

The base top's grid change of commit 0c3bd94 (M9 offset 8.32 um, so that
one pair straddles rqc_linedata's middle; run record *Closure: sign-off
runs of both revisions*, section 2) applies to this level too, since it
takes the base's grid script.  The level was laid out again from its
floorplan with ``make THREADS=8 views-rqc_top_r2``, with the banks at
91.512 um as in the twelfth layout.  The detailed route and the eco stage
ended with no marker, and the flow's final report read setup +10 ps at SS
(with the port margins of the layout sessions) and hold +9 ps at FF.

Its complete sign-off run (``signoff run signoff/rqc_top_r2.toml --record
-j 4``) passed 28 of 29 checks, among them slack (setup +71.8 ps at SS,
hold +9.0 ps at FF), electrical, routing, drc, lvs, ir (1.25%), mutants
and levels, and failed the die-area goal, which its configuration stated
below the outline's area (corrected since).  ``make layout-checks
REVISION=_r2`` failed only its spine check, now at 72.9% of the M2 tracks
at the west end of rqc_linedata, and scan shift, flat timing (setup
+33.5 ps at SS, hold +5.7 ps at FF in shift) and the pin comparison
passed.
