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

4 Outcome
=========

The following table gives the three layouts.

==========  =========  ==========  ===========  ========  ============
Layout      Strip      Global      Setup at     After     Detailed
            (um)       route       global       repair    route left
                       (max)       route (ps)
==========  =========  ==========  ===========  ========  ============
first       7.872      135%        -480         703%      stopped
second      9.024      135%        -529         351%      125,989
third       9.024      135%        -529         no repair  98,439
==========  =========  ==========  ===========  ========  ============

All three failed in the strip beneath rqc_linedata, where the top's port
registers and the header pins of the fabric and CXL.mem channels lie, and
where the base's top, with a strip of 13.824 um, already had its tightest
place (142%).  The strip carries the east-west wires of the header buses
and the port registers' local wiring on M2, M4 and M6, and a strip of
9 um has two thirds of the base's tracks.  The partitions cannot give it
more: the banks are at the top of their window, and rqc_linedata at 48%
needs its own M6 and its SRAMs keep their 46.8 um.  The top of the second
revision is therefore not closed, and its miss is listed in the open items
under rqc_top_r2.  Closing it needs a change of the floorplan that these
runs did not try, such as moving the port registers of the header fields
out of the strip into the south-west and south-east regions beside
rqc_linedata, or a narrower spine.
