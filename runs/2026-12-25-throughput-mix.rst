.. ============================================================================
.. 2026-12-25-throughput-mix.rst : stores alone and loads alone at 48 + 47
.. ============================================================================

============================================
Throughput of stores alone and loads alone
============================================

The roundtrips run now measures stores alone and loads alone at round
trips of 48 and 47 cycles, beside the equal mix at the same round trips,
which is the locked goal.  Each window is 2,000 cycles after 400 of warm-up,
on the 16 half-full rings of the run, with the host sending as fast as its
credits allow.  The figures come from the sign-off command's bench check at
commit 1f72371:

::

    signoff run signoff/rqc_top.toml -D views=abstract --only design,bench --out build/so-bench -j 3

The figures of the run are given in the following table.

==============================  =========  ==========  ===========
Figure                          Traffic    Round trip  GB/s
==============================  =========  ==========  ===========
throughput_rt95_gbps (goal)     equal mix  48 + 47     54.42
store_only_rt95_gbps            stores     48 + 47     54.42
load_only_rt95_gbps             loads      48 + 47     39.40
throughput_fa100_gbps           equal mix  100 + 59    35.54
load_only_gbps                  loads      100 + 59    25.93
throughput_gbps (workload run)  equal mix  80 + 79     39.97
==============================  =========  ==========  ===========

The new windows come after the earlier ones, so the earlier figures are
unchanged.  Stores alone reach one operation per cycle, although the host
waited 717 cycles of the window for an m2s_rwd credit.

Loads alone reach 0.724 operations per cycle.  The log of the window reads:

::

    [roundtrips] cycle 17322: window of 2000 cycles: 1448 operations, 552 empty answers, 0 head re-reads
    [roundtrips] cycle 17322: cycles waiting for a credit: m2s_req 0, m2s_rwd 0, fab_rsp_atom 0, fab_rsp_rd 473

The limit is the read response lane.  The block has 8 fab_rsp_rd credits
and returns each 10 cycles after the beat that used it, and the network
stop sends its next beat in the cycle after it sees the credit, so the
credit loop is 11 cycles.  The lane then carries at most 8 / 11 = 0.727
beats per cycle, which is 39.6 GB/s at one slot read per load.  By the
rule of the integration notes (section 4.2), one load per cycle needs a
loop of at most 8 / 1.0 = 8 cycles on this lane.  Because responses wait for credits, tracker entries are
held longer, and the banks had about 21 of their 24 entries in use.  With
two or fewer entries free, a load of a queue that already holds a ticket
returns empty at once, which gave the 552 empty answers of the window
while every ring still held entries.

A probe part, built for this purpose and not committed, repeated the
loads-alone window on fresh rings at shorter round trips, read BSTATUS of
every bank during each window, and timed each fab_rsp_rd credit against
its beat.  Its results are given in the following table.

==========  ======  ================  ==========================
Round trip  GB/s    Entries in use    fab_rsp_rd beat to credit
==========  ======  ================  ==========================
48 + 47     39.40   21.2 (mean)       10.00 cycles (mean)
40 + 39     39.56   21.3              not timed
30 + 29     39.56   21.5              not timed
20 + 19     39.56   21.2              not timed
10 + 9      39.56   21.5              10.00 cycles
==========  ======  ================  ==========================

The rate does not depend on the round trip, which confirms that the
credit loop sets it.  The tracker would also hold loads alone below the
goal at this round trip.  At a depth of 24 the plan's lifetime of
12 + 95 cycles gives 4 x 24 / 107 = 0.90 operations per cycle (48.8 GB/s).
One load per cycle at 48 + 47 therefore needs both a read response loop
of at most 8 cycles (or more fab_rsp_rd credits) and about 27 entries per
bank.  Both are RTL changes, and neither has been made.  The figure stands
as measured.  It is not a goal of the specification, and it is listed in
the open items under a key of the project's own (see below).

After the entry-rule change
===========================

The bank's entry rules and the reset values of ``LIMITS`` changed after
this run (design review, section on changes after the freeze): loads and
kept slots hold at most ``TRACKER_DEPTH - 4`` entries, a store leaves the
last two entries free, and ``LIMITS`` resets to a store cap of 12 and a
kept-slot limit of 8 at 24 entries.  The same command at commit 53e136f
gave the figures in the following table.

==============================  =========  ==========  ==========  ==========
Figure                          Traffic    Round trip  Before      After
==============================  =========  ==========  ==========  ==========
throughput_rt95_gbps (goal)     equal mix  48 + 47     54.42       54.37
store_only_rt95_gbps            stores     48 + 47     54.42       44.24
load_only_rt95_gbps             loads      48 + 47     39.40       36.44
throughput_fa100_gbps           equal mix  100 + 59    35.54       33.01
load_only_gbps                  loads      100 + 59    25.93       23.65
throughput_gbps (workload run)  equal mix  80 + 79     39.97       39.95
==============================  =========  ==========  ==========  ==========

Stores alone now stop at the store cap.  At 48 cycles of fetch-add round
trip a stream of stores alone holds 0.25 x (12 + 48) = 15 entries per bank,
and the cap's reset value of 12 admits 12, so the rate falls to about
12 / 15 of one operation per cycle (43 GB/s), close to the 44.24 measured.
Software that runs stores alone can raise ``STORE_CAP`` within the bound
``STORE_CAP + KEPT_LIMIT <= TRACKER_DEPTH - 4`` (for example 16 and 4);
that setting was not measured.

Loads alone now meet the claim bound as well as the credit loop.  Loads
and kept slots hold at most 20 of the 24 entries, which at 12 + 95 cycles
of lifetime carries 4 x 20 / 107 = 0.75 loads per cycle, and the 11-cycle
fab_rsp_rd loop carries 0.727, so both bounds lie near the 0.67 loads per
cycle (36.44 GB/s) measured.  Both figures lie under 54 GB/s and are listed
in the open items under throughput_store_only_rt95 and
throughput_load_only_rt95.  Neither is a goal of the specification, whose
target is the equal mix.
