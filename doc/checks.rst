.. ============================================================================
.. checks.rst : project checks of the final layouts
.. ============================================================================

=====================================
Sodalite-RQC final layout checks
=====================================

1 Design
========

The sign-off command measures timing, electrical limits, the power grid,
DRC and LVS.  Five figures that the specification and the design review
set lie outside it, and the project checks them on the final layouts with
scripts of its own.  Three
read the final DEFs in Python (``scripts/check_layout.py``).  Two run in the
layout tool as OpenROAD scripts (``flow/checks/spine.tcl`` and
``flow/checks/sram_hold.tcl``), because they need the global route's guides
or static timing.  Each check writes a report, prints one line that reads
PASS or FAIL, and exits non-zero on a miss.  A missing or unreadable input
is a miss.

The following table lists the checks with their rules.

=============  ==================================================  ===========================
Check          Rule                                                Reads
=============  ==================================================  ===========================
utilization    rqc_bank 48% to 52%, rqc_linedata 41% to 45%        final DEF of every level
               (second revision 52% to 56% and 45% to 49%)
slvt           at most 28% SLVT cells per level and for the block  final DEF of every level
channels       every gap between partitions at most 12 um          final DEF of rqc_top
spine          every cut and layer under 70% of the tracks,        global-routed rqc_top
               counted before the router's adjustment
sram_hold      hold slack at least 0 ps at every SRAM input, FF    final database and SPEF
=============  ==================================================  ===========================

The results on release 1.2's final layouts of both revisions, from the
``make signoff`` of its closing run (run record *Equal-mix throughput and
the issue-stage mend*), are given in the following table.  Every check
passes apart from the second revision's spine, which stays open and stands
in the list of open items, ``tb/pending``, under ``spine_r2``.

=============  ========================================  ========================================
Check          Base                                      Second revision
=============  ========================================  ========================================
utilization    pass: rqc_bank 50.8%, rqc_linedata 42.3%  pass: rqc_bank 55.0%, rqc_linedata 46.9%
slvt           pass: 0% at every level                   pass: 0% at every level
channels       pass: spine 12.000 um, 2.160 um between   pass: spine 10.098 um, 2.160 um between
               banks                                     banks
spine          pass: worst 63.9%, M4 between u_bank2     fail: worst 73.4%, M4 between u_bank2
               and u_bank3                               and u_bank3
sram_hold      pass: worst 6.7 ps (rqc_bank), 13.3 ps    pass: worst 5.5 ps (rqc_bank), 11.5 ps
               (rqc_linedata)                            (rqc_linedata)
=============  ========================================  ========================================

2 Utilization
=============

Utilization is the standard-cell area over the core area less the area of
the macros inside it.  Tap cells count as standard cells, while fill and
decap cells are left out.  The core is the bounding box of the rows.  A
partition passes when its figure lies between its target less 3 points and
its target plus 1 point (51% for rqc_bank, 44% for rqc_linedata).  The top
has no target, and its figure is reported only.

3 SLVT share
============

The share is the count of SLVT cells (masters ending in ``_SL``) over the
count of standard cells.  Fill, decap and tap cells and all macros are left
out of both counts.  It is given for each level and for the whole block,
which counts every partition as many times as the top instantiates it
(four banks and one rqc_linedata).  Each figure must be at most 28%.  The
block figure needs the top's DEF, so the check fails without it.

4 Channels
==========

The check places u_bank0 to u_bank3 and u_linedata by their DEF positions
and the sizes of their LEFs, the same LEFs from which the top was built.
For every pair that faces the other across a gap with no third partition
in between, it measures the gap.  This covers the gaps between neighbouring
banks and the spine between the bank row and u_linedata, for each bank
that lies above u_linedata.  Every gap must be at most 12 um, and
partitions that overlap are a failure.

5 Spine congestion
==================

This check covers finding DR-8 of the design review.  It reads the top's
database as written right after the global route
(``build/rqc_top/route/global/rqc_top.odb``), whose guides give each net's
gcells on each layer.  The band runs from the north edge of u_linedata to
the south edge of the lowest bank, and is taken as the gcell rows whose
middle lies inside it.  The cuts are vertical lines at the middle of each
gap between neighbouring banks and at both ends of u_linedata, each moved
to the nearest gcell edge.

For each cut and each horizontal routing layer up to the highest layer
that carries guides (M2, M4 and M6 at the top), a net counts once in each
gcell row where its guides on that layer, joined, reach past the cut on
both sides.  A guide that only touches the cut is not counted.  The count
is compared with the layer's tracks inside the band, all of them, before
the adjustment that the global router applies.  This is the budget of
section 6.3 of the specification.  The check fails when any cut and layer
reaches 70%.  The report also gives the total over the
layers for each cut.

On a partition, which has no spine, ``SPINE_BAND`` (low and high y in um)
and ``SPINE_CUTS`` (names and x in um) give the band and the cuts in
place of the partitions' positions.

6 SRAM hold at FF
=================

This check covers finding DR-12 of the design review.  It loads a
partition's final database and its SPEF, the FF Liberty views alone, and
the functional constraints with the clock tree taken as built and the
clocks propagated.  For every SRAM (masters ``fakeram*`` and
``fakeregfile*``) it reads the worst hold slack over each data, address
and control input, which is every input but the clock.  The derates and
hold uncertainty of the constraints apply.  An SRAM fails when its worst
slack is below 0 ps.  An input with no hold check fails too, unless a tie
cell drives it, as on the ticket SRAM's write mask.  The top holds no SRAM
of its own, so the check runs on rqc_bank and rqc_linedata.

7 Running the checks
====================

``make layout-checks`` runs every check on the current build and fails
after the last one if any failed.  Each check also has a target of its own,
as the following table shows.  Reports are written to
``build/checks/reports`` (``LAYOUT_CHECKS_DIR``).  ``LAYOUT_CHECK_BUILD``
names another build folder to read the layouts from.  ``REVISION=_r2``
checks the second revision's levels (``build/rqc_bank_r2/`` and so on)
against its own utilization targets, with reports in
``build/checks/reports_r2``.

=====================================  ======================================
Target                                 Report
=====================================  ======================================
layout-check-utilization               utilization.rpt
layout-check-slvt                      slvt.rpt
layout-check-channels                  channels.rpt
layout-check-spine                     spine.rpt and spine.log
layout-check-sram-hold-rqc_bank        sram_hold_rqc_bank.rpt and its log
layout-check-sram-hold-rqc_linedata    sram_hold_rqc_linedata.rpt and its log
layout-check-sram-hold                 both of the above
layout-checks                          all of the above
layout-checks-selftest-cases           ``selftest/`` below the reports
layout-checks-selftest                 ``selftest/`` below the reports
=====================================  ======================================

8 Test cases
============

``make layout-checks-selftest`` runs a good case and at least one bad case
of every check, and fails when a good case fails or a bad case passes or
fails for another reason than its own fault.  The cases of the first four
checks are small DEFs and guide files in ``tests/cases/layout``, written
by ``make_cases.py`` in the same folder, with stand-in LEFs of the
partitions.  The following table lists the bad cases.

=================================  ==========================================
Bad case                           Fault
=================================  ==========================================
bank_dense.def                     utilization 52.6%, above 52%
bank_sparse.def                    utilization 47.5%, below 48%
bank_slvt.def                      34% SLVT in the bank, 29% in the block
top_wide_spine.def                 spine 12.96 um wide
top_wide_gap.def                   12.96 um between u_bank1 and u_bank2
spine_crowded.guide                160 nets on M4 along the spine, 71%
sram_clocks_late.sdc               SRAM clock pins 400 ps late
=================================  ==========================================

The SRAM hold cases run on the bank's final database.  A clock latency set
on a pin replaces the propagated arrival there, so the late case moves the
SRAM clocks past the tree's insertion delay and every SRAM input must fail,
and the early case sets them to 0 ps and every input must pass.  These two
cases need a final bank layout, and fail without one.
``make layout-checks-selftest-cases`` runs the other cases alone, which
need no build.

9 Pins of the second revision
=============================

The second revision of the top (rqc_top_r2) gives a strip along the north
edge to the DMA engine, and every south, east and west pin must stay exactly
where the base top has it.  ``scripts/compare_pins.py`` reads the PINS
sections of the two final DEFs and compares each such pin of the base with
the pin of the same name in the second revision.  A pin belongs to the edge
of the base's die that one of its shapes reaches.  A pin that reaches the
north edge and another edge belongs to the other edge.  North pins move
down with the edge, so they are counted and not compared.  Supply pins whose
shapes reach no edge are counted and left out as well, because their
stripes follow the outline.

A pin passes when the second layout holds it with the same direction, use
and shapes.  A shape is compared by its layer, its mask, spacing or design
rule width where one is given, and its rectangle or polygon in absolute
coordinates, after the placement and orientation of its port are applied.
The ports of a pin are compared as a set, so the order of ports and shapes
does not matter, and a polygon may start at any vertex.  A via in a pin is
compared by its name and placed point alone.  The check also fails in the
following cases:

* a pin of the base is missing from the second layout or is not placed there
* the second layout has a signal pin on its south, east or west edge that
  the base does not have
* the south, east or west edge of the die has moved
* a signal pin of the base reaches no edge of its die, or the base has no
  south, east or west pin at all

Every difference is printed on a line of its own, with the shapes that only
the base holds (``first has``) and those that only the second layout holds
(``second has``).  The last line gives the verdict and the number of pins
compared on each edge.  The script exits with 0 on a pass and 1 on a
difference.  A DEF that is missing or unreadable, a PINS section without
``END PINS`` or with another number of pins than it declares, and a
statement that cannot be parsed give ``pins: FAIL (cannot check: ...)``
and exit 2.

``make pins-compare`` runs the check on the two DEFs that the following
table names.  The design name inside the second DEF stays rqc_top, and the
check does not read it.

=============  ==========================================
Variable       Default
=============  ==========================================
PINS_BASE      ``build/rqc_top/final/rqc_top.def``
PINS_NEW       ``build/rqc_top_r2/final/rqc_top_r2.def``
=============  ==========================================

The comparison of the two final tops passes in the ``make signoff`` of
the clean checkout (run record *Closing sign-off from a clean checkout*),
with the counts below.  Every compared pin is equal in name, layer and
rectangle.

==========  ======  ==================================
Edge        Pins    Treatment
==========  ======  ==================================
south       2,500   compared
east        0       compared
west        103     compared
north       2       skipped (sb_idle, sb_irq)
no edge     2       skipped (VDD, VSS)
==========  ======  ==================================

``make pins-compare-selftest`` first writes the cases again with
``tests/cases/pins/make_case.py`` into ``build/checks/pins/cases`` and
fails when they differ from the committed DEFs.  It then runs every case of
``tests/cases/pins/cases.txt`` and fails unless each ends as listed, with
the exit code, the verdict and one given line of output.  The base case
holds six south, four west and two north pins at positions of the top's
final layout, and two supply pins.  Two east pins and a west pin of two
ports (``east_test`` and ``west_two_ports``) stand in for shapes that the
top does not have.  The good second revision is 15.12 um lower, with its
north pins moved down, its pins in reverse order and six pins written with
another placement and orientation, so that the two layouts use all eight
orientations between them.  Each other case holds one fault, as the
following table lists, where an outcome of error stands for exit 2.

===================  ============================================  =======
Case                 Fault                                         Outcome
===================  ============================================  =======
base.def             none, the base against itself                 pass
r2_good.def          none                                          pass
r2_moved.def         m2s_req_opcode[0] one M3 track (36 nm) east   fail
r2_missing.def       apb_pwrite left out                           fail
r2_port.def          a rectangle of west_two_ports on M5, not M4   fail
r2_polygon.def       west_two_ports polygon on M6 changed by 8 nm  fail
r2_port_dropped.def  one port of west_two_ports left out           fail
r2_flipped.def       east_test[0] flipped to FS at the same point  fail
r2_direction.def     clk an output                                 fail
r2_extra.def         an added south pin                            fail
r2_narrow.def        east edge of the die 36 nm to the west        fail
north_only.def       a base with north pins alone                  fail
base_inner.def       a signal pin of the base 1 um inside the die  fail
r2_truncated.def     PINS section without ``END PINS``             error
r2_count.def         PINS declares one pin more than it holds      error
r2_malformed.def     a rectangle with one point                    error
absent.def           no such file, as either layout                error
===================  ============================================  =======

10 Partition pin notches
========================

A partition's hand-off LEF blocks every routing layer up to M6 except a
notch around each signal pin on the pin's own layer (the pin grown by
72 nm) and the band that the partition leaves to the top.  Inside a notch
the LEF must still block every piece of metal of another net, and the
layers just above and below a notch must stay blocked, or the top's
router can draw over a wire that it does not see.  ``make pin-notches``
probes this for rqc_bank and rqc_linedata (``REVISION=_r2`` for the second
revision).  ``flow/checks/pin_neighbours.tcl`` lists, from the final
database, every signal pin and every shape of another net, supply
included, within 0.3 um of a pin on its layer.  ``scripts/probe_pin_notches.py``
then reads the LEF's obstructions and fails on any such shape that is not
fully covered, unless the uncovered part lies only in its own pin's notch,
and on any notch whose neighbouring layers are not fully covered.  A
missing or unreadable list or LEF fails.  ``PIN_NOTCH_LEF`` names another
LEF to probe against the same layout.

The probe passes on the base partitions' final LEFs, which it read at
commit 5ce7b85.  On the second revision it passed at commit 8480334, and
it has not been run on the later layouts of rqc_bank_r2 (banks at 56%)
and rqc_linedata_r2 (with the eco stage).  It failed on the LEFs of the
first full pass (203 places in rqc_bank and 902 in rqc_linedata) and on
an intermediate LEF whose band reached the bank's pin edge (229), as the
run record *Top: supply via stacks and shorts at partition pins* gives.
It is a probe of the LEF script, not a check of the layout's
connectivity, which the sign-off command's LVS trace makes and which
passes at every level of both revisions.
