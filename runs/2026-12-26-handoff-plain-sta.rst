.. ============================================================================
.. 2026-12-26-handoff-plain-sta.rst : hand-off files read in plain STA
.. ============================================================================

=====================================================
Hand-off files in a plain timing session
=====================================================

1 What changed
==============

The hand-off of release 1.0 copied the top's flow SDC as it was.  That SDC
sources the sign-off command's helper by an absolute path and reads two
environment variables of the layout sessions, so a chip team could not read
it.  The hand-off also held the top's netlist and SPEF alone, and Liberty
views of the func mode only.

``make handoff`` now writes, from each level's final layout (commit
c281c10):

* for each top, the SDC of each mode from the layout's own session
  (``write_sdc``), with every port budget resolved to ``-clock`` and
  ``-reference_pin`` at that layout, and no file, variable or layout
  margin of the flow in it,
* for each top, shift-mode Liberty views at SS and FF, one corner a
  session, written as the func views are,
* for every level, the final netlist with every cell (for LVS), the same
  netlist without fill, decap and tap cells (``.logic.v``, for timing and
  simulation) and the SPEF.

The files of each revision are listed in the integration notes, section
2.1.  The layouts were not touched.  Every final DEF has the same SHA-256
before and after this work, and the same as release 1.0's (run record
*Closing sign-off from a clean checkout*).

================  ================================================================
Level             SHA-256 of the final DEF, before and after
================  ================================================================
rqc_bank          6185c658a953ae05ec28f74b260b76403a6e18b0cc6ca1ba74fade0cd68630a3
rqc_linedata      f923fcbcf8d90983f6112cabcd0b21d0ed6ceeed2fd4636cb183d7841a266074
rqc_top           17b7eae28e9a7cb991ba399310ae5124a3927f3cc1f71e2c98444e0aff9c5d44
rqc_bank_r2       2b466be2ab961b9f97bbd6583a36e0e5229ebdd7d62596fef890f2b2d4423734
rqc_linedata_r2   ec0367fa12833b1608db811f3e5f6576c1a298265b77bc99517dd0c6450b5d11
rqc_top_r2        fbca9fe34a5a39095aebcdd7157cdb5fe03c2b0af296315302b0f5901963e471
================  ================================================================

2 Plain timing session
======================

``make handoff-sta`` runs OpenSTA 3.1.0 (``sta -no_splash -exit
scripts/handoff_sta.tcl``) once for each revision and mode.  The session
knows only the hand-off folder and the kit's SS Liberty of the RVT and LVT
cells and the three SRAMs.  It reads the three logic netlists, links
rqc_top, reads the top's SPEF and each partition's SPEF with ``-path`` for
each of its five instances, reads the mode's hand-off SDC and reports the
worst path of each group.  It passes when ``sta`` exits 0, prints its
slack line, and prints no warning or error from the first netlist on.  The
kit's Liberty prints 20 warnings of its own before that (``Warning 1212:
timing group from output port`` in the SIMPLE libraries).

The last lines of each session are given below.

::

    handoff-sta base-func: PASS (exit 0, 0 warnings or errors from the netlists on, log build/handoff/sta_base-func.log)
    handoff-sta: worst setup slack 28.1 ps, worst hold slack 37.8 ps
    handoff-sta base-shift: PASS (exit 0, 0 warnings or errors from the netlists on, log build/handoff/sta_base-shift.log)
    handoff-sta: worst setup slack 8857.5 ps, worst hold slack 37.8 ps
    handoff-sta r2-func: PASS (exit 0, 0 warnings or errors from the netlists on, log build/handoff/sta_r2-func.log)
    handoff-sta: worst setup slack 34.3 ps, worst hold slack 31.5 ps
    handoff-sta r2-shift: PASS (exit 0, 0 warnings or errors from the netlists on, log build/handoff/sta_r2-shift.log)
    handoff-sta: worst setup slack 8858.3 ps, worst hold slack 41.0 ps

The slack figures are those of one SS session of the flat design, with
neither the SRAMs' 10% derate nor the FF corner, so they show that the
files read and time, not a sign-off figure.  Each session took about
3.5 minutes and 3 GB.

The self test (``make handoff-sta-selftest``) times the bank alone with
three small SDC files.  The plain one passes.  One with a port that the
bank lacks fails on the warning of the unmatched object, and one that
sources a file of another flow and calls its procedure fails on the error.

::

    handoff-sta good: PASS (exit 0, 0 warnings or errors from the netlists on, log build/handoff/selftest/good.log)
    handoff-sta unmatched_object: FAIL (exit 0, 1 warnings or errors from the netlists on, log build/handoff/selftest/unmatched_object.log)
    handoff-sta-selftest: unmatched_object fails as expected
    handoff-sta unknown_command: FAIL (exit 1, 1 warnings or errors from the netlists on, log build/handoff/selftest/unknown_command.log)
    handoff-sta-selftest: unknown_command fails as expected

3 Cells by class
================

The cells check added to ``make layout-checks`` counts each level's final
cells by class.  Its run at commit 7bb81d6 on the layouts above gave the
table of the specification, section 2.1.  An excerpt of the bank's report
follows.

::

    class                       cells  share %    area um2  share %
    Logic                       20644     84.5      3340.1     90.4
    Rebuilt logic                1098      4.5       112.2      3.0
    Tie cells                      68      0.3         3.0      0.1
    Hold buffers                  793      3.2        70.4      1.9
    Repair buffers               1593      6.5       118.0      3.2
    Clock tree                    243      1.0        51.6      1.4
    standard cells              24439    100.0      3695.2    100.0
    cells: PASS (rqc_bank 24439 cells and 2 macros, rqc_linedata 25321 cells and 4 macros, rqc_top 32374 cells and 5 macros; counted only, no limit)

Both runs of ``make layout-checks`` ended as before: the base passes every
check, and the second revision fails on its spine alone (72.9%).

4 Not run
=========

``make signoff`` was not run again for this change, since no layout or
view that the sign-off command reads changed.  The shift-mode Liberty
views were read in OpenSTA, each file alone, with no warning, but no
chip-level run has used them.  They differ from the func views mainly at
rst_n and presetn, which in shift mode reach the flops past the bypassed
synchronizers and so carry setup and hold arcs to their clocks.
