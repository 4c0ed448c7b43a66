.. ============================================================================
.. 2026-12-26-buffer-recovery-first-layouts.rst : first layouts of the recovery
.. ============================================================================

=====================================
Buffer recovery: first layouts
=====================================

1 What changed
==============

The run record *Where the final layouts' buffers come from* traced release
1.0's 40,000 buffers to a few causes, and the specification (section 5.7)
derives the buffers that each level needs.  The flow took the following
fixes at those causes, for both revisions, with the RTL, the SDC's budgets,
uncertainty and derates, the outlines and the pins unchanged.

* The top's clock tree is built on a tree view of each partition, a copy of
  its timing view whose minimum and maximum clock tree paths both give the
  partition registers' mean arrival.  The tree had balanced each
  partition's pin on the view's latest register and clocked the partitions'
  registers early.
* The 60 ps output and 20 ps input hold margins at the top's clk ports are
  dropped, since the offset that they covered is gone (section 3).
* Each SRAM clock buffer is moved up the register tree, one level a step,
  while that brings the SRAM's arrival at SS nearer to 10 ps before the
  register mean.  Two of rqc_linedata's SRAMs had been clocked 45 ps after
  the registers at FF.
* No hold is repaired on the global routes' parasitics where the routed
  repair mends it on extracted wires.  At the top, whose clock the global
  route estimates 82 ps late at FF, no timing repair runs there at all.
* The top keeps none of the global placer's own buffering, and the routed
  repair buffers no net against its neighbours' noise.

Two further attempts were made and taken back, each judged on its layouts.

* Dropping the placer's buffering at every level: the repair on the global
  routes then resized 6,695 cells of a bank (4,934 to LVT) and 8,754 of
  rqc_linedata_r2 (4,897 to LVT), whose detailed route ended with 11,741
  markers.  It is kept at the top alone.
* Placement estimates on M5's wire values at the top: the placement's
  repair then found 240 setup misses, as before, and the base top ended
  with 26,474 cells and 20 ps of setup slack, against 23,735 cells and
  91 ps without it.

One working build was interrupted: a route session of rqc_linedata that
had been stopped kept running and wrote into the stage folder of the next
run.  Both line-data partitions and both tops were built again from the
clock tree stage on, and the figures below come from those builds.

2 Cells, area, power and timing
===============================

Every level of both revisions was built again at 8 threads from commit
58e062b's flow (final DEFs listed in section 5), and ``make signoff
SIGNOFF_FLAGS=`` judged them in the working build, without ``--record``.
The following table gives each level before (release 1.0, run record
*Closing sign-off from a clean checkout*, with the cells check of run
record *Hand-off files in a plain timing session*) and after.  Cells are
the standard cells of the cells check, area their cell area in um2, power
the sign-off run's figure in mW, setup at SS and hold at FF the sign-off
run's worst slacks in ps, each as before / after.

===============  ===============  =============  ==============  =============  =============  ================  ===============
Level            Cells            Hold           Repair          Area (um2)     Power (mW)     Setup at SS (ps)  Hold at FF (ps)
===============  ===============  =============  ==============  =============  =============  ================  ===============
rqc_bank         24,439 / 24,289  793 / 667      1,593 / 1,571   3,695 / 3,680  14.89 / 14.89  42.8 / 58.5       11.8 / 8.2
rqc_linedata     25,321 / 23,777  5,229 / 4,150  3,158 / 2,702   4,720 / 4,642  25.64 / 25.55  111.6 / 114.5     11.1 / 10.9
rqc_top          32,374 / 23,735  6,977 / 2,650  12,734 / 8,252  4,584 / 3,733  88.71 / 88.19  37.3 / 125.5      8.8 / 12.4
rqc_bank_r2      24,535 / 24,175  861 / 688      1,661 / 1,768   3,706 / 3,667  14.85 / 14.86  46.0 / 49.3       10.3 / 13.7
rqc_linedata_r2  27,041 / 24,956  7,226 / 5,012  2,920 / 3,058   4,840 / 4,714  25.68 / 25.59  67.7 / 70.7       10.4 / 7.9
rqc_top_r2       32,075 / 25,630  8,577 / 3,618  10,681 / 9,105  4,611 / 3,915  88.64 / 88.30  71.8 / 19.9       9.0 / 7.1
===============  ===============  =============  ==============  =============  =============  ================  ===============

Over the block, with four banks, the base falls from 155,451 to 144,668
placed cells (24,085 to 23,094 um2) and the second revision from 157,256
to 147,286 (24,276 to 23,298 um2), against the estimate of 111,000.  The
hold buffers fall from 15,378 to 9,468 and from 19,247 to 11,382, and the
repair buffers from 22,264 to 17,238 and from 20,245 to 19,235.  The
synthesized logic stays at 110,800 to 111,200 cells.  The power figures
change by under 1%, since the buffers that went were small and most of
the power is in the clock and the SRAMs.

The top's repair buffers of the new layout are 4,058 rebuffer, 2,811
load_slew, 1,045 port buffers, 291 max_cap, 33 fanout and 14 max_length
(base), and 4,539, 3,173, 1,045, 294, 21 and 33 (second revision).  The
rebuffer cells now come from the placement's setup repair, which found
240 ends missing by up to 1,270 ps at u_fabric_req before repair, on
nets that the placement left long: the fabric request port registers sit
163 to 168 um from their pins (run record *Where the final layouts'
buffers come from*, section 5).

3 Checks
========

The sign-off runs' verdicts are given in the following table.  The record
check compares each run's figures with ``runs/signoff.csv``, which still
holds release 1.0's, so every level whose area, wire length or slack moved
beyond its tolerance fails it.  A run with ``--record`` writes the new
figures, and no other check failed.

================  ===========================================================
Level             Verdict
================  ===========================================================
rqc_bank          SIGNOFF PASS, 29 checks
rqc_linedata      SIGNOFF PASS, 29 checks
rqc_top           SIGNOFF FAIL on record alone (cell area, setup slack, wire
                  length moved), 29 other checks pass
rqc_bank_r2       SIGNOFF PASS, 29 checks
rqc_linedata_r2   SIGNOFF FAIL on record alone (cell area, wire length), 28
                  other checks pass
rqc_top_r2        SIGNOFF FAIL on record, and on levels because
                  rqc_linedata_r2's report says FAIL; 28 other checks pass
================  ===========================================================

The project's own checks of the same ``make signoff`` passed on both
revisions (scan shift, flat timing, four-state check, pin comparison,
hand-off in a plain STA session), apart from the second revision's spine.
Flat timing passed with no port margin at the top: setup 43.9 ps at SS and
hold 11.7 ps at FF (base), 14.3 ps and 9.2 ps (second revision), against
26.1 ps and 9.0 ps of release 1.0 with the margins.  The clock spread over
every register at SS fell from 78.4 ps to 63.3 ps in the base, and the
partitions' registers are now clocked with the top's own.

::

    func   SS      43.9          0                 39.3         0                511.7               63.3           pass
    func   FF      355.5         0                 11.7         0                305.5               45.1           pass

The spine's worst cut is 61.4% of the M4 tracks between u_bank0 and
u_bank1 in the base (67.1% in release 1.0), and 74.3% of the M4 tracks
between u_bank2 and u_bank3 in the second revision (72.9% of M2 at the west
end of u_linedata in release 1.0), which still fails the plan's 70%.  The
SRAM inputs keep 17.3 ps (bank) and 29.6 ps (rqc_linedata) of FF hold slack
in the base, and 21.4 ps and 24.0 ps in the second revision.

Every pin of the new base top (2,607, name, layer and rectangle) and its
outline equal those of the placed top that CI built from commit 73d81c8,
whose floorplan scripts are release 1.0's, and ``make pins-compare``
passes between the two new tops (2,500 south and 103 west pins).

4 Against the budgets
=====================

The following table compares the hold buffers of the new layouts with the
budgets of the specification, section 5.7, by class.  The counts come
from ``flow/diagnosis/hold_chains.tcl`` on the final layouts, whose need
is the slack without the buffers, moved by the difference between
extraction and estimate, over one BUFx2's delay at FF.

===============  ================  ======  ======  ======  ===============================================================
Level            Class             Budget  Placed  Needed  Where it stands
===============  ================  ======  ======  ======  ===============================================================
rqc_bank         SRAM inputs       10      76      5       over: repaired at the tree stage on placement estimates
rqc_bank         partition inputs  530     542     500     within the range of 350 to 700
rqc_bank         registers         0       49      0       over: added by the routed repair
rqc_linedata     all classes       4,205   4,150           within
rqc_linedata_r2  partition inputs  4,200   4,742   5,211   within the range of 3,150 to 5,250
rqc_linedata_r2  SRAM inputs       0       266     4       over: repaired at the tree stage on placement estimates
rqc_top          input ports       650     1,188   945     over: chains 4.5 deep, and the need is above the budget's range
rqc_top          partition inputs  0       951     0       over: the routed repair pads ends between 0 and its 5 ps margin
rqc_top          output ports      0       338     0       over: 231 added by the shift-mode repair
rqc_top          registers         10      126     23      over
===============  ================  ======  ======  ======  ===============================================================

The top's repair buffers (8,252 in the base against a budget of 3,172) are
over their budget.  Their nets were not classed again on the new layout;
the placement repair's worst ends lie on the fabric request lanes, whose
port registers sit far from their pins.  One attempt at them, placement
estimates on M5's wire values, was made and taken back (section 1).

Two attempts at the top's hold buffers were made on a copy of the flow in
a scratch build, from the same partitions, and are not in the flow yet.

=================================================  =====  =======  ==========  ===========
Top, base                                          Hold   Cells    Flat hold   Setup (flow)
=================================================  =====  =======  ==========  ===========
Flow of this record (hold margin 5 ps)             2,650  23,735   11.7 ps     91 ps
Hold margin 0 at the top                           1,863  22,944   10.8 ps     95 ps
Hold margin 0, no hold repair at the clock tree    2,091  23,174   not run     80 ps
=================================================  =====  =======  ==========  ===========

With no margin the routed repair no longer pads the partitions' input
pins (267 buffers there against 951), and flat timing still passes at
every corner in both modes.  Leaving hold to the routed repair alone gave
more buffers, not fewer, so the tree stage's repair is kept.  Flat hold is
the check that the margin guarded, so the first attempt is a candidate for
the next layouts, judged by a sign-off run.

5 Layouts
=========

The final DEFs that the runs above judged have the following SHA-256.

================  ================================================================
Level             SHA-256 of the final DEF
================  ================================================================
rqc_bank          c76c0419d6842ec4665ce7cf632eb69c99125b2e726fbf85fd14e9c7f6759787
rqc_linedata      7c6f32d994208d48d2dd880a20753dab02867bb4789137fabe3ffb7659ac1e6b
rqc_top           d87b0fec7615584394835110961aa6778f886e20544c8e57bfdbe097229cb139
rqc_bank_r2       0f645fcb126bcf2990bbdca52260c6affcd82b09eddd1150cb7a8085d4ffba5f
rqc_linedata_r2   3abec1c78b13d97c48676923c94335b8a176aba8d53ecbd8112468a6e217fec8
rqc_top_r2        dd775491db8ac3646d0f50d804c06d273f87766dd5bc423ae2b673e496550a0f
================  ================================================================

6 Not done
==========

* No run used ``--record`` or ``--release``, and no ``make signoff`` ran
  from a clean checkout of this flow, so release 1.0 stays the signed-off
  release.
* The classes of section 4 that exceed their budgets have had one or two
  attempts each, or none beyond the first fixes.  The port registers of the fabric
  request lanes were not moved toward their pins.
* The SRAM clocks are balanced at SS, on placement estimates and one SRAM
  after the other (review finding BR-3).
* No new layout picture was made.
