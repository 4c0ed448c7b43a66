.. ============================================================================
.. 2026-12-27-equal-mix-windows.rst : windows of the throughput measures
.. ============================================================================

=====================================
Windows of the equal-mix measure
=====================================

1 Purpose
=========

The throughput goals are read from one window of the testbench's
``roundtrips`` run at each split of round trips.  This record measures
how far the rates move over other windows of the same stream, and whether
the host's balance of loads and stores binds, so that the plan (section
5.1) can state the window and its spread.  No RTL or layout was changed,
and the committed testbench was not changed.

2 What was run
==============

All runs used the RTL of release 1.2 (commit a381228, unchanged up to
commit ff8d766) on the simulator with the top-level testbench of that
commit, built the same way as the bench run of the sign-off command.  The
measurements used a scratch copy of the testbench, not committed, in
which the ``roundtrips`` run reads these extra plusargs after each split's
own window of 4,000 cycles:

* ``+extra=N``: measure N more windows at the same split, the first of
  them after ``+warm=W`` cycles (0 unless given), each ``+len=L`` cycles
  long (4,000 unless given).
* ``+nobalance``: switch the host's balance of four off for those extra
  windows, and on again before the next split.
* ``+sextra=N``: measure N more windows of 2,000 cycles after the
  stores-alone window.
* ``+lsplit``: take the loads-alone window of 10,000 cycles as four
  quarters of 2,500 cycles.
* ``+lextra=N`` and ``+llen=L``: measure N more windows of L cycles
  (10,000 unless given) after the loads-alone window.

The watchdog of the copy was raised from 60,000 to 400,000 cycles.  The
copy's own window and figures are those of the committed run: without
plusargs it printed 54.42, 52.90 and 46.19 GB/s, as the closing run did.
The traffic of this run uses no random draw, so each run repeats exactly.

3 Equal mix
===========

Rates in GB/s.  Runs B to E measure after the table's window of the
split, so the table's window of a later split starts later in the stream
than in run A, which is why it reads differently there.

=====  ===========================  ==========  ======================  ======================
Run    Extra windows                15 + 80     48 + 47                 80 + 15
=====  ===========================  ==========  ======================  ======================
A      none (the committed run)     54.42       52.90                   46.19
B      3 x 4,000, at once           54.42 (x4)  52.90, 52.87, 52.94,    46.10, 46.11, 46.10,
                                                52.86                   46.18
C      3 x 4,000 after 3,000,       54.42 (x4)  52.90, 52.73, 52.93,    46.12, 46.12, 46.12,
       balance off                              52.86                   46.11
D      1 x 12,000 after 3,000       54.42       52.90, 52.84            46.12, 46.12
E      as D, balance off            54.42       52.90, 52.84            46.12, 46.12
=====  ===========================  ==========  ======================  ======================

The first figure of each cell is the split's own window.  Over all
windows of 4,000 cycles the rates lie between 52.73 and 52.94 GB/s at
48 + 47 and between 46.10 and 46.19 GB/s at 80 + 15; over 12,000 cycles
they are 52.84 and 46.12 GB/s.  In the 12,000-cycle windows the stores
written per cycle were 0.500 at every split, and the entries per cycle
0.500, 0.471 and 0.347.

No cycle of any mix window waited for an M2S credit (the bench's count
of cycles waiting for a credit was 0 on m2s_req, m2s_rwd, fab_rsp_atom
and fab_rsp_rd in each).  Runs D and E give the same rates to 0.01 GB/s,
so the host's balance of four does not bind in the equal mix.  The
empty answers per 4,000 cycles were 0, about 115 and about 610 at the
three splits, and each is offered again in the place of a new load.

4 Stores alone and loads alone
==============================

With ``+sextra=5``, the stores-alone stream at 48 + 47 cycles gave
44.24 GB/s (0.813 stores per cycle) in its own window of 2,000 cycles and
again in the next, then 5.36 GB/s and 0 as the rings filled: the rings
are full about 4,500 cycles into the stream.

With ``+lsplit``, the four quarters of the loads-alone window gave 36.48,
36.44, 36.51 and 36.42 GB/s (0.669 to 0.671 loads per cycle), 36.46 GB/s
over the whole.  Windows after it (``+lextra=3``) gave 4.31 GB/s and
then none, since the rings are then nearly empty.

5 What was not done
===================

The committed testbench keeps its windows: the goals are still read from
one window of 4,000 cycles, and this record gives only the spread around
it.  Other offer rules, such as offers that queue without bound behind a
missing credit, were not measured, since no offer waited for a credit.
