.. ============================================================================
.. 2026-12-26-release-1.1-signoff.rst : make signoff of release 1.1
.. ============================================================================

=====================================================
Release 1.1: sign-off from a clean checkout
=====================================================

1 What was run
==============

``make signoff`` ran once from a clean clone of commit 6574d9c, with an
empty build folder, on this machine (15 cores), with ``HOME`` set and no
other argument.  It built every level of both revisions from its RTL to
its hand-off views at 8 threads, then ran the sign-off command with
``--record`` on each level and the project's own checks on each revision.
It started at 15:19 UTC.

The first clean-checkout run, of commit ad01804, is described in the run
record *Buffer recovery: second layouts*, section 6: its rqc_bank failed
the sign-off command's port buffer check, which commit 6574d9c mends.
For its first half hour that run's two tops' sign-off runs went on beside
this one, and were then stopped.

At 15:50 a command meant to stop that first run's make also stopped this
run's outer ``make signoff`` process.  Its inner make (``make -k -j 6
signoff-steps``), which runs every step, went on to the end, and each
step wrote its exit status and log as the rule gives; the outer process
would only have printed the summary of those statuses.  The summary in
section 2 was printed afterwards by the same loop over
``build/signoff-status/`` that the Makefile's summary rule runs.

The clean build reproduced the layouts of the working build: the final
DEF of each of the six levels has the same SHA-256 as in the working
build of the same flow (README, section "Releases").

2 Verdicts
==========

The steps ended at 17:29 UTC (2 hours 10 minutes).  The summary::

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
    handoff                pass
    signoff: failed: layout-checks_r2

The last line of each level's sign-off run::

    SIGNOFF PASS rqc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqc_linedata: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rqc_bank_r2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqc_linedata_r2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rqc_top_r2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The runs wrote their figures to ``runs/signoff.csv`` (``--record``), which
is committed from this checkout.  As in release 1.0, the second
revision's layout checks fail on the spine alone, which stays listed in
``signoff/pending``.

3 The project's own checks
==========================

Both revisions' flat timing passed in both modes and at every corner::

    base  func   SS      43.5          0                 22.2         0                525.4               49.7           pass
    base  func   FF      359.6         0                 5.3          0                318.4               35.2           pass
    r2    func   SS      33.3          0                 22.6         0                562.2               77.0           pass
    r2    func   FF      310.1         0                 5.0          0                337.2               55.4           pass

The layout checks passed in the base and failed in the second revision on
the spine alone (listed in ``signoff/pending``)::

    spine: PASS (worst 65.9% at u_bank2-u_bank3 M4; rule under 70% of the tracks)
    spine: FAIL (worst 74.8% at u_bank2-u_bank3 M4; rule under 70% of the tracks)

Scan shift, the four-state check, the pin comparison of the two tops and
the hand-off check in a plain STA session passed.

4 Release runs
==============

``make release`` runs every level with ``--release`` after the record,
side by side.  Run so, it would have ended about two hours after the record, so its
steps (``make release-step-LEVEL``, the same sign-off command and
arguments) were started in the same checkout as soon as their inputs
stood: the four partitions' at nice 19 from 16:20 and 16:46, beside the
tops' record runs, once their own record runs had written the record, and
the two tops' at 17:29, once theirs had.  Besides these, only the
layout pictures (``make picture-LEVEL``) were made in the checkout.  The
partitions' release runs ended with::

    SIGNOFF PASS rqc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqc_linedata: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqc_bank_r2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rqc_linedata_r2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The tops' release runs were stopped after 25 (rqc_top) and 26
(rqc_top_r2) of their checks had passed with no failure.  Both were
started again in the same checkout, with the same command, at 18:54 UTC,
and ended with::

    SIGNOFF PASS rqc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rqc_top_r2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their mutants checks took 5,354 and 5,241 s, beside a second clean
checkout's run (run record *Clock tree leaves at the top*, section 4),
and their record checks passed all 26 items against this checkout's
``runs/signoff.csv``.  Every level of commit 6574d9c therefore passed
with the release bars too.

5 Figures
=========

The following table gives each level's figures from its sign-off run
(``report.json``), with release 1.0's from the run record *Closing
sign-off from a clean checkout* as before / after.  Setup is at SS and hold
at FF, in ps; power in mW; cell area in um2.

================  =================  ===============  ===========  ===============  ==========
Level             Setup              Hold             Power        Cell area        IR drop
================  =================  ===============  ===========  ===============  ==========
rqc_bank          42.8 / 56.4        11.8 / 4.4       14.89 /      3,695 / 3,660    0.23% /
                                                      14.88                         0.23%
rqc_linedata      111.6 / 132.4      11.1 / 7.7       25.64 /      4,720 / 4,640    0.22% /
                                                      25.55                         0.22%
rqc_top           37.3 / 81.1        8.8 / 5.2        88.71 /      4,584 / 3,667    1.43% /
                                                      88.29                         1.42%
rqc_bank_r2       46.0 / 51.3        10.3 / 1.7       14.85 /      3,706 / 3,656    0.23% /
                                                      14.86                         0.23%
rqc_linedata_r2   67.7 / 86.0        10.4 / 7.2       25.68 /      4,840 / 4,704    0.17% /
                                                      25.57                         0.18%
rqc_top_r2        71.8 / 32.5        9.0 / 4.7        88.64 /      4,611 / 3,718    1.25% /
                                                      88.23                         1.77%
================  =================  ===============  ===========  ===============  ==========

Every level has 0 router markers and 0 DRC markers beyond a stock block,
and a clean LVS trace.  The tops' mutants stay at 86.7% (control 100%) and
their line and branch coverage at 99.3% and 98.5%, as the RTL and bench
are unchanged.  Hold is smaller than in release 1.0 because the hold
repairs now pad only the ends that miss the flow's margin of 5 ps.  The
second revision's top draws 1.77% of static IR drop, against 1.25% in
release 1.0, under the 2% of the specification.

The cells check of ``make layout-checks`` on these layouts gives the
placed cells by class (README, section "Cells by class", and the
specification, section 2.1): 142,661 in the base block and 144,338 in
the second revision, against 155,451 and 157,256 in release 1.0.

The layout pictures in ``doc/images/`` were made from this checkout's
final DEFs (``make picture-LEVEL PICTURE_STAGE=final``).
