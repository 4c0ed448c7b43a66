.. ============================================================================
.. 2026-12-25-release-1.0.rst : sign-off runs of release 1.0
.. ============================================================================

=====================================================
Release 1.0: sign-off runs of both revisions
=====================================================

Each level was judged by one complete run of the sign-off command with
``--record`` (``signoff run signoff/LEVEL.toml --record -j 3`` or ``-j 4``),
on the layouts that ``make`` built at 8 threads: the base partitions and
top at commit 5ce7b85, the second revision's partitions at commits 8480334
(line data) and a12683a (banks at 56%), with the RTL of commit ab71ea9 and
the testbench of commit 911ea9c.  Later commits change no step of these
levels' flow.  The runs were made one level at a time and side by side,
not by one ``make signoff``, and the top's run started before the
partitions' runs had ended, so it timed the partitions' power from their
Liberty views (its power and IR figures are estimates).  No run was made
with ``--release``: every level but rqc_linedata has open items, which a
release run fails, and there was no time for a second run of each level.

1 Verdicts
==========

The verdict of each run is given in the following table.

===============  ==========================  =====================================
Level            Verdict                     Failed checks
===============  ==========================  =====================================
rqc_bank         SIGNOFF FAIL (27 passed)    mutants (25 of 30)
rqc_linedata     SIGNOFF PASS (28 passed)    none
rqc_top          SIGNOFF FAIL (25 passed)    electrical (16 slew misses at SS),
                                             lvs (a stale open-item row only);
                                             open: mutants (24 of 30), levels
rqc_bank_r2      SIGNOFF FAIL (27 passed)    mutants (25 of 30)
rqc_linedata_r2  SIGNOFF FAIL (27 passed)    electrical (9 slew misses at SS)
rqc_top_r2       not run                     no final layout (run record "Second
                                             revision: the top")
===============  ==========================  =====================================

The rows of ``signoff/pending`` that list these misses were written after
the runs, so the runs read FAIL where a run with the rows would read OPEN.

2 Excerpts
==========

rqc_linedata::

    PASS  electrical   13 of 13 items passed, 916 s
    PASS  slack        36 of 36 items passed, 922 s
    PASS  drc          3 of 3 items passed, 3612 s
    PASS  mutants      2 of 2 items passed, 3787 s
    SIGNOFF PASS rqc_linedata: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

rqc_bank::

    FAIL  mutants      1 of 2 items passed, 4022 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL rqc_bank (not signed off): 27 passed; failed: mutants

rqc_linedata_r2::

    FAIL  electrical   11 of 13 items passed, 2064 s
            fail slew/func/SS: 9 pins over; worst rebuffer134/A 0.3967 ns (at most 0.32)
    SIGNOFF FAIL rqc_linedata_r2 (not signed off): 27 passed; failed: electrical

rqc_top::

    FAIL  electrical   7 of 13 items passed, 944 s
            fail slew/func/SS: 16 pins over; worst u_bank3/test_mode 0.9992 ns (at most 0.32)
    FAIL  lvs          7 of 8 items passed, 1294 s
            fail pending/shorts: nothing fails under the pending row rqc_top:lvs:shorts: remove the row
    PASS  drc          3 of 3 items passed, 4032 s
            note: the deck ran on 156 of the die's 779 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed, 4089 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    OPEN  levels       0 of 2 items passed, 0 s
            fail rqc_bank: no run of its own has judged this GDS
    SIGNOFF FAIL rqc_top (not signed off): 25 passed; failed: lvs, electrical; open: mutants, levels

The LVS trace of the top found no short.  Its only failing item was the
open-item row of the earlier short, which nothing failed under any more
and which was removed from ``signoff/pending`` during the run.  The level
check found no partition run on the GDS that the top had merged, the
views copies of the partitions' GDS, which came from earlier final stages
of the same content and carry other write times in their headers; the
top now merges the partitions' final GDS.

3 Figures
=========

The main figures of the runs are given in the following table (slack in
ps, IR drop of the worse rail).

===============  ========  ========  ========  =======  ==========
Level            Setup SS  Hold FF   IR drop   Power    Mutants
                 (func)    (both)              (mW)     all / ctl
===============  ========  ========  ========  =======  ==========
rqc_bank         42.8      11.8      0.23%     14.9     25 / 16
rqc_linedata     111.6     11.1      0.22%     25.6     27 / 19
rqc_top          42.1      2.7       0.20%     3.5      24 / 20
rqc_bank_r2      46.0      10.3      0.23%     14.9     25 / 16
rqc_linedata_r2  67.7      10.4      0.17%     25.7     27 / 19
===============  ========  ========  ========  =======  ==========

The project's own checks on the base passed for the layout checks
(utilization 50.8% and 43.0%, SLVT 0%, channels 12.00 um, spine 67.1%, FF
hold at the SRAM inputs 19.5 and 24.1 ps), the scan shift of every chain
and the four-state check, and failed flat timing (setup -19.9 ps at SS on
three fabric request outputs, hold -3.5 ps at FF on nineteen fabric
response inputs).  On the second revision's partitions the utilization
(55.5% and 48.2%), the FF hold at the SRAM inputs (20.5 and 27.6 ps) and the
scan shift of their chains passed; the checks that need its top were not
run.
