.. ============================================================================
.. 2026-12-25-closure-signoff.rst : closing sign-off runs of both revisions
.. ============================================================================

=====================================================
Closure: sign-off runs of both revisions
=====================================================

After release 1.0 the base was closed class by class: the top's slew at
the held nets and its flat timing (run record *Top: port paths timed flat,
and the held nets' slew*), the mutant survivors of the bank's and the
top's draws (verification results, section 4.5), and the top's static drop
at the line-data partition (section 2 below).  The second revision's top
reached a final layout (run record *Second revision: the top*, sections 10
to 14).

Each level was judged by one complete run of the sign-off command with
``--record`` (``signoff run signoff/LEVEL.toml --record``, with ``-j 3`` for
the partitions side by side and ``-j 6`` for the top), on the layouts that
``make`` built at 8 threads: the partitions at commit 9fd7729 (their
layouts unchanged since the release, apart from rqc_linedata_r2, laid out
again with the eco stage of commit 5d38c96), and both tops at commit
0c3bd94.  The runs were made level by level, not by one ``make signoff``,
and each top's run started after its partitions' runs had ended.  Each
partition then had one run with ``--release`` (``-j 2``).

1 Verdicts
==========

The verdict of each run is given in the following table.

===============  ===============================  ============================
Level            ``--record``                     ``--release``
===============  ===============================  ============================
rqc_bank         SIGNOFF PASS (28 passed)         SIGNOFF PASS (29 passed)
rqc_linedata     SIGNOFF PASS (28 passed)         SIGNOFF PASS (29 passed)
rqc_top          SIGNOFF PASS (29 passed)         not run
rqc_bank_r2      SIGNOFF PASS (28 passed)         SIGNOFF PASS (29 passed)
rqc_linedata_r2  SIGNOFF PASS (28 passed)         SIGNOFF PASS (29 passed)
rqc_top_r2       SIGNOFF FAIL (28 passed)         not run
===============  ===============================  ============================

The release runs add the record check, whose figures lie within their
bounds of ``runs/signoff.csv`` at every partition.  The second revision's
top failed only its die-area goal::

    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 70289 (at most 70289)
    SIGNOFF FAIL rqc_top_r2 (not signed off): 28 passed; failed: goals

The outline's area is 409.968 x 171.450 = 70,289.0136 um2, and the
configuration's goal had been written as 70,289.0, below it, where the
partitions' goals were rounded up.  The goal now reads 70,289.1.  A run of
``--only design,bench,size,placement,goals`` passed all five checks with
it; no complete run of the level was made after the correction, so the
level is not signed off.

2 The top's static drop
=======================

The top's first complete run after the closure fixes (layout of commit
5d38c96) passed 28 checks and failed one.

::

    FAIL  ir           1 of 2 items passed, 2227 s
            fail drop/VSS: 2.3699 % (at most 2), 16.6 mV at u_linedata (205.2, 44.064)
    SIGNOFF FAIL rqc_top (not signed off): 28 passed; failed: ir

VDD read 1.85%.  The release run had read 0.20%, but it timed the
partitions' power from their Liberty views, since it overlapped their own
runs; this run took their power from their runs (25.6 mW in rqc_linedata).
The drop analysis draws a partition's current from each of its supply pin
shapes at the partition's middle (x = 205.2 um for rqc_linedata), and its
current report put 1.62 mA on each M6 pin shape from there to the stack
of the nearest VSS strap, 5.67 um away at x = 199.53 um.  The nearest VDD
strap stood 2.87 um away.  The top's grid now puts its M9 straps at an
offset of 8.32 um in place of 4.05 um, so that one pair stands 1.4 um to
each side of that point (VSS at 203.8 um, VDD at 206.6 um).  The grid
change lays the top out again from its floorplan, and the second
revision's top with it.

The top's run on the new layout read 1.43% on both rails (9.99 mV at
u_linedata, 7.5 mV at u_bank3), and passed every other check as well.

3 Excerpts
==========

rqc_bank::

    PASS  slack        36 of 36 items passed, 1175 s
    PASS  ir           2 of 2 items passed, 1976 s
    PASS  drc          3 of 3 items passed, 3298 s
    PASS  mutants      2 of 2 items passed, 3816 s
            note: survivor 14 (all): rtl/bank/rqc_bank.sv:825: low_turn stuck at 1
    SIGNOFF PASS rqc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

rqc_linedata_r2::

    PASS  electrical   13 of 13 items passed, 913 s
    PASS  slack        36 of 36 items passed, 915 s
    PASS  ir           2 of 2 items passed, 2281 s
    SIGNOFF PASS rqc_linedata_r2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

rqc_top (layout of commit 0c3bd94)::

    PASS  electrical   13 of 13 items passed, 676 s
    PASS  slack        45 of 45 items passed, 680 s
            note: timed by the project's Liberty views as given, not flat: rqc_bank, rqc_linedata
    PASS  ir           2 of 2 items passed, 1685 s
    PASS  drc          3 of 3 items passed, 2995 s
            note: the deck ran on 156 of the die's 779 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3028 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF PASS rqc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

4 Figures
=========

The main figures of the runs are given in the following table (setup at
SS and hold at FF in the functional mode, static drop of the worse rail,
mutants over all modules with the control draw in brackets).

===============  ========  ========  ========  ==============  ==============
Level            Setup     Hold      IR drop   Mutants         Die (um2)
===============  ========  ========  ========  ==============  ==============
rqc_bank         42.8 ps   11.8 ps   0.23%     26/30 (16/20)   8,379.5
rqc_linedata     111.6 ps  11.1 ps   0.22%     27/30 (19/20)   18,027.9
rqc_top          37.3 ps   8.8 ps    1.43%     26/30 (20/20)   76,487.7
rqc_bank_r2      46.0 ps   10.3 ps   0.23%     26/30 (16/20)   7,759.8
rqc_linedata_r2  67.7 ps   10.4 ps   0.17%     27/30 (19/20)   17,048.1
rqc_top_r2       71.8 ps   9.0 ps    1.25%     26/30 (20/20)   70,289.0
===============  ========  ========  ========  ==============  ==============

The project's own checks on the same layouts are given in the following
table.

======================  ==================================  ==================================
Check                   Base                                Second revision
======================  ==================================  ==================================
``make layout-checks``  pass (spine 67.1% of M4)            fail: spine 72.9% of M2 (open)
``make scan-shift``     pass, every chain                   pass, every chain
``make flat-timing``    pass (setup +26.1 ps at SS, hold    pass (setup +33.5 ps at SS, hold
                        +9.0 ps at FF)                      +5.7 ps at FF in shift)
``make xcheck``         pass                                same RTL
``make pins-compare``   (reference)                         pass: 2,500 south and 103 west
                                                            pins equal, no east pins
======================  ==================================  ==================================

No run of ``make signoff`` as one command from a clean checkout was made,
because its runs of the six levels one after the other take about seven
hours on this machine.
