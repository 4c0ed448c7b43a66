.. ============================================================================
.. 2026-12-26-clean-checkout-signoff.rst : make signoff from a clean checkout
.. ============================================================================

=====================================================
Closing sign-off from a clean checkout
=====================================================

1 What was run
==============

``make signoff`` ran once from a clean clone of commit 1ebb388, with an
empty build folder, on this machine (15 cores), with ``HOME`` set and no
other argument.  It built every level of both revisions from its RTL to
its hand-off views at 8 threads, then ran the sign-off command with
``--record`` on each level and the project's own checks on each revision.

Two commits before it changed only the target:

* f469f87 and c844bdd run the steps side by side (``make -k -j 6``): a
  partition's run starts once its views are built, a top's run once its
  views are built and its partitions' runs have ended (the top's run
  reads their power), and the own checks once both revisions are built.
  Run one after the other, the six sign-off runs had taken about seven
  hours.  A parallel make stopped at once on the top's final stage, whose
  prerequisites name the partitions' final GDS, a file that the final
  stage writes beside its database and that had no rule of its own; a
  serial make had reached it only after the partitions were built.  Each
  level's GDS now has a rule.
* 1ebb388 writes the record and the release verdicts in runs of their
  own.  The first start combined ``--record`` with ``--release``, and the
  sign-off command refused it::

      rqc_bank: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  That start was stopped.  ``make signoff`` now runs with ``--record``
  only, and a new target ``make release`` runs every level with
  ``--release`` into ``build/signoff/release/LEVEL``, so that the record
  runs' folders, from which a top's run reads its partitions' power, stay
  as they are.

The clean build reproduced the layouts that the earlier runs had judged:
the final DEF of each of the six levels has the same SHA-256 as the one in
the working build (for example rqc_bank 6185c658a953, rqc_top
17b7eae28e9a, rqc_linedata_r2 ec0367fa1283), and the hand-off Liberty
views that were compared are equal too.  Only the GDS files differ, in
their header's write time.

2 Verdicts
==========

``make signoff`` started at 00:20 and ended at 02:52 (2 hours 32
minutes), with two model runs and other work beside it for the first
two hours.  It ended with this summary::

    rqc_bank               pass
    rqc_linedata           pass
    rqc_top                pass
    rqc_bank_r2            pass
    rqc_linedata_r2        pass
    rqc_top_r2             pass
    layout-checks          pass
    layout-checks_r2       FAIL (exit 2, see build/layout-checks_r2.log)
    scan-shift             pass
    scan-shift_r2          pass
    flat-timing            pass
    flat-timing_r2         pass
    xcheck                 pass
    pins-compare           pass
    signoff: failed: layout-checks_r2

The last line of each sign-off run::

    SIGNOFF PASS rqc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqc_linedata: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rqc_bank_r2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqc_linedata_r2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqc_top_r2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures of the runs (report.json of each):

===============  =========  ========  ======  ============  ========  ================
Level            Setup SS   Hold FF   IR      Die area      Power     Mutants
                                      drop    (um2)         (mW)      (control)
===============  =========  ========  ======  ============  ========  ================
rqc_bank         42.8 ps    11.8 ps   0.23%   8,379.5       14.9      86.7% (80%)
rqc_linedata     111.6 ps   11.1 ps   0.22%   18,027.9      25.6      90.0% (95%)
rqc_top          37.3 ps    8.8 ps    1.43%   76,487.7      88.7      86.7% (100%)
rqc_bank_r2      46.0 ps    10.3 ps   0.23%   7,759.8       14.9      86.7% (80%)
rqc_linedata_r2  67.7 ps    10.4 ps   0.17%   17,048.1      25.7      90.0% (95%)
rqc_top_r2       71.8 ps    9.0 ps    1.25%   70,289.0      88.6      86.7% (100%)
===============  =========  ========  ======  ============  ========  ================

rqc_top_r2 now passes its goals check (5 of 5 items), with its die-area
goal at 70,289.1 um2 against the outline's 70,289.01 um2.  The record
that the six runs wrote to ``runs/signoff.csv`` equals the committed file
figure for figure: the layouts and benches are those of the earlier
runs.

3 The project's own checks
==========================

The same ``make signoff`` ran them on its own build.

* Base: ``layout-checks`` pass (utilization 50.8% / 43.0%, spine 67.1% of
  M4 between u_bank2 and u_bank3, channels 12.000 um, SLVT 0%, FF hold at
  the SRAM inputs 19.5 and 24.1 ps), ``scan-shift`` pass, ``flat-timing``
  pass (setup +26.1 ps at SS, hold +9.0 ps at FF in both modes).
* Second revision: ``layout-checks`` FAIL on its spine alone::

      utilization: PASS (rqc_bank 55.5%, rqc_linedata 48.2%, rqc_top 24.3%; rule target less 3 to target plus 1 points)
      channels: PASS (widest 10.098 um, spine 10.098 um; rule at most 12 um)
      spine: FAIL (worst 72.9% at u_linedata west M2; rule under 70% of the tracks)
      layout-checks: FAIL (spine)

  ``scan-shift`` pass, ``flat-timing`` pass (setup +33.5 ps at SS, hold
  +5.7 ps at FF in shift mode).
* ``xcheck`` pass (the RTL of both revisions is the same).
* ``pins-compare`` pass: 2,500 south and 103 west pins equal in name,
  layer and rectangle, no east pins; 2 north pins and the 2 supply pins
  are not on a compared edge.

4 Release runs
==============

``make release`` then ran in the same clean checkout (commit 1ebb388), on
its build and its record, from 03:15 to 05:03, with the six levels side
by side and CI of a later commit beside them.  Every level passed with
the release bars, the record check included::

    release_rqc_bank       pass
    release_rqc_linedata   pass
    release_rqc_top        pass
    release_rqc_bank_r2    pass
    release_rqc_linedata_r2 pass
    release_rqc_top_r2     pass
    release: every step passed

    SIGNOFF PASS rqc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqc_linedata: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rqc_bank_r2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqc_linedata_r2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqc_top_r2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Before it, the tops had one release run each in the working build at
commit 1ebb388 (``make release-step-rqc_top release-step-rqc_top_r2
SIGNOFF_JOBS=3``), beside the clean checkout's build, on final DEFs equal
to the clean checkout's (17b7eae28e9a and fbca9fe34a5a); both passed with
30 checks.  The partitions' earlier release runs at commit 9fd7729 (run
record *Closure: sign-off runs of both revisions*) had passed on the same
DEFs.

5 The second revision's spine: a reserve on the spine band alone
================================================================

The spine check of the second revision fails at 72.9% of the M2 tracks at
the west end of rqc_linedata, against 70% of each layer.  Two kinds of
attempt had not closed it (run record *Second revision: the top*,
sections 7 and 13): moving rqc_linedata north between the spine and the
south strip, and reserves set for each layer over the whole block, which
moved the worst cut between layers and into the strip.  The third kind
keeps the strip as it is and reserves tracks in the spine band only, with
``set_global_routing_region_adjustment`` over the band between
rqc_linedata's north edge (81.414 um) and the banks' south edge
(91.512 um), across the die, on top of the flow's reserve of 0.15 on
every layer.

Each variant was routed globally in a scratch session from the final
layout's clock-tree database (commit 0c3bd94 content), with the route
stage's own settings and constraints, at 4 threads, and judged by the
spine check (``make layout-check-spine REVISION=_r2`` pointed at the
scratch database) and, for the strip, by the same check with its band
set to the strip (0 to 10.944 um, a cut every 30 um).  The first row
repeats the final layout's global route and gives its figure again.

========================  ============  ==========  ============  ==========  ==========
Reserve in the spine      Overflow      Edges       Setup at      Spine,      Strip,
band (M2 / M4 / M6)       (tracks)      short       global route  worst cut   worst cut
========================  ============  ==========  ============  ==========  ==========
none (final layout)       562           0           -273 ps       72.9% M2    68.1% M4
0.30 / - / -              3,480         0           -224 ps       79.0% M4    67.7% M4
0.30 / 0.30 / 0.30        17,436        16          -338 ps       62.1% M4    68.6% M4
0.22 / 0.22 / 0.22        10,877        11          -295 ps       59.8% M4    not read
========================  ============  ==========  ============  ==========  ==========

Setup is read on the global routes before their repair, as in the route
stage.  A reserve on M2 alone moved the traffic to M4, whose worst cut
rose to 79.0%.  Reserves on all three layers brought the count under
70%, but only with 19 to 31 times the overflow of the final layout and
gcell edges short of tracks, which the final layout has none of.  The
congestion reports put the worst of it in the gcell row along the banks'
south edge (91.2 to 91.77 um), where the banks leave 3 tracks and the
router put 16 or 17 wires, at the mouths of the channels between the
banks (x = 101, 204, 306 um).  Where the wires that left the
counted tracks went was not traced further.  A layout that trades a
count of crossings for gcell edges short of tracks and a slower global
route is no improvement, so none of these reserves was kept, and no
layout was built with one.  The spine check's miss stays listed (spine_r2), now
with three kinds of attempt.

6 Beside the sign-off
=====================

The two runs of the final entry rules in the pipeline model ran beside
the clean checkout's build, at the same commit, and both ran to the end
with no error found (9,511,140 and 9,206,729 states, 7,783 and 7,670
seconds, liveness included; Sodalite-RQC protocol models, section 4).

The views of a partition are written one corner a session, from an SDC
without the clock port's driving cell (flow scripts ``abstract.tcl`` and
``views.tcl``); the rebuilt bank's views give a clock-to-output of 324 ps
at SS, 229 ps at TT and 176 ps at FF on the first output arc, so the fast
view does not carry the slow delays.

``.ci/run`` passed in a clean clone of commit 1ebb388 with an empty
``HOME``, in 1,330 seconds (22 minutes), while the tops' sign-off runs
were ending beside it, and in a clean clone of commit a4651cf in 3,248
seconds, beside the six release runs (load average about 35).
