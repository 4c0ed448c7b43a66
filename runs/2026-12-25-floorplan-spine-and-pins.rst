.. ============================================================================
.. 2026-12-25-floorplan-spine-and-pins.rst : spine, outline and pin sides
.. ============================================================================

=====================================
Spine, outline and pin sides
=====================================

The floorplans were brought to the specification's floorplan and spine
sections in four places.  The top's spine measured 10.80 um in the placed
DEF (bank row at y = 86.13 um over a line-data partition ending at
75.33 um), and the top was 449.712 x 198.180 um, an aspect of 2.27.  The
bank's 458 pins stood one every 0.192 um, which needs 88 um of south edge.
The line-data partition's control pins were on its north edge, facing the
spine, and the top's west pins were centred on the whole west edge.

The spine is now exactly 12 um.  The bank's width is solved by bisection so
that the top comes out at 2.2:1 with the line-data partition's height, and
the top pads what rounding leaves into the south strip.  Height added at
the north edge instead left a strip of rows that no M8 strap reached, and
the supply grid stopped:

::

    [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with
    243 cell and 0 block pins. The largest: (1.080, 197.370) - (445.176,
    201.983) um
    [ERROR PDN-0179] Unable to repair all channels.

Bank pins now stand one every 0.096 um, alternating M5 and M3, so each layer
keeps 0.192 um and the 458 pins take 44 um.  The host side starts at the
west end and the fabric side ends at the east end.  The line-data
partition's control pins moved to its west edge (M4 and M6, 0.288 um), and
the top's 103 west pins now stand beside the southwest region.  The south
pin order is unchanged.

The figures before are those of the run in *Every level placed from one
checkout*.  The figures after come from the placed top with the bank's RTL
of commit 829ca37 at a TRACKER_DEPTH of 40, and are given in the following
table.

=====================  ==================  ==================
Figure                 Before              After
=====================  ==================  ==================
Top die (um)           449.712 x 198.180   441.072 x 200.610
Aspect                 2.27                2.199
Spine (um)             10.80               12.00
South strip (um)       6.48                7.44
Bank die (um)          109.728 x 109.890   107.568 x 110.160
Bank pin row (um)      88.0                44.0
Top least slack (ps)   126.4               128.8
Bank least slack (ps)  35.6                47.3
=====================  ==================  ==================

The floorplan check passed on the bank and the top, with the widest channel
between partitions at 12.00 um.  It fails on the line-data partition, whose
pin-side rule still asks for control pins on the north edge; that rule must
follow the specification's west edge.

A second synthesis setting was tried on each level: a layout estimate that
aims at 91% of the period.  It gave fewer or equal cells but no better
placed timing, so it was not kept.

=============  ===============  ===============  ==============
Level          Least slack,     Least slack,     Cells placed,
               stock aim (ps)   aim 0.91 (ps)    stock / 0.91
=============  ===============  ===============  ==============
rqc_linedata   161.5            146.7            21,796 / 21,672
rqc_bank       37.8             42.1             36,485 / 35,580
rqc_top        128.8            96.0             22,081 / 22,149
=============  ===============  ===============  ==============

Each pair is one placement of each setting, so a difference of a few
picoseconds is within what another seed would give.  The bank pair ran on
the working copy of its RTL between two commits.  The top pair used the
same partition views.
