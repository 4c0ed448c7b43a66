.. ============================================================================
.. 2026-12-27-issue-stage-and-throughput.rst : bank defects, equal-mix throughput
.. ============================================================================

=====================================================
Equal-mix throughput and the issue-stage mend
=====================================================

1 Three defects at the ports
============================

Three defects of release 1.1's RTL were shown at the block's ports with
legal input.  Each got a testbench part, written from the interface
specification, that fails on release 1.1's RTL and passes on the mended
RTL of commit 9170f96.  The following table gives the parts and what they
reported on the old RTL (seeds 1 to 3, and 4 to 30 for entry_wait).

=============  ==========  ====================================================
Part           Run         Failure on release 1.1's RTL
=============  ==========  ====================================================
entry_wait     fullring    ``load of queue 65 not answered 8000 cycles after
                           it arrived; bank 1 BSTATUS 000c0c18, saved-ticket
                           flags 0 and 0`` (24 entries used, 12 kept slots,
                           12 stores)
saved_rewrite  keptslots   ``saved-ticket flag 0 after the QCMD write``, then
                           ``load 0004 returned ticket 4253916536 while older
                           claim 4253916535 is unanswered``
kept_idle      keptslots   ``sb_idle low in 110 of 2000 cycles with only a
                           kept slot of queue N held``
=============  ==========  ====================================================

On the first mended RTL (commit 9170f96) the three parts passed at every
seed from 1 to 40, and every run of the bench passed.  A review of that
mend (design review, section 6) then found four faults of the RTL, each
of which got a test that fails on commit 9170f96, and the RTL of commits
af4d340 and 4b9c445 mends them.  The following table gives the parts
added or extended for them.

==================  ==========  ==============================================
Part                Run         Failure before the second mend
==================  ==========  ==============================================
reread_polled       polled      "store not written 300 cycles after its
                                consumer drained the ring", at every seed on
                                9170f96, and at 7 of 15 seeds on af4d340
saved_rewrite       keptslots   form for a new ring: "saved-ticket flag 1
                                after a QCMD write for a new ring"
kept_idle           keptslots   late fetch-add: "sb_idle low in 1 of 400
                                cycles with only the kept slots of queue 158
                                held"
==================  ==========  ==============================================

On commit 4b9c445 every part passes, reread_polled at seeds 1 to 15, and
every run of the bench passes.

1.1 A load that waits for an entry
----------------------------------

A load at the head of the load queue that needs a tracker entry while none
is free is issued, rejected in the loop stage, rewound and issued again
every other cycle.  Operations, answers and lane requests outranked the
lowest issue level, which holds head re-reads, background reads of kept
slots, saves of claims made at the kept-slot limit and background row
updates, and within that level a save came after every re-read and
kept-slot read.  In entry_wait twelve stores of a full ring hold entries
and thirteen loads of empty rings arrive together.  The last two claims
made with two or fewer entries free end empty and should save their
tickets, which frees their entries for the thirteenth load.  The saves
never ran: the waiting load and the ten kept slots' background reads kept
the slot busy, so the thirteenth load waited for ever.  On this input the
head re-reads of the full ring still left (157 to 205 while the load
waited), so the hang came from the saves alone.

The lowest level now takes its five classes in turn, and once work of it
has waited 16 cycles it goes ahead of operations, answers and slot writes.
After 32 cycles a head re-read or kept-slot read also goes ahead of the
slot reads of loads, while a save or row update waits for a cycle without
one, and the turn passes only among the classes that may go in the cycle.
A slot write or slot read that was picked but did not issue stays in the
next pick.  Earlier forms failed parts of the bench, as given in the
following table (read_latency in run latency, last_line and reread_polled
in run polled).

=================================  =============================================
Form of the lowest level           Outcome
=================================  =============================================
after 4 cycles, ahead of every     read_latency fails: a first slot read 10
other request                      cycles after its fetch-add response, against
                                   8
as above, with slot reads of       read_latency passes; last_line fails: 31 of
loads always ahead of slot writes  32 loads matched, the 32nd never issued
after 16 cycles, ahead of every    read_latency fails as in the first row
other request, slot reads ahead
of slot writes
after 16 cycles, saves and row     every run passes at seeds 1 and 2
updates behind slot reads                      (commit 9170f96); reread_polled fails
after 16 cycles, slot reads ahead  read_latency fails (10 cycles), since a
only of the level's reads, the     re-read passes a load's first read at once
turn among allowed classes
as above, the level's reads ahead  every run passes; reread_polled fails at 7
of slot reads only after 32        of 15 seeds on a write left out of every
cycles                             other pick (commit af4d340)
as above, a pick left out of the   every run passes, reread_polled at seeds 1
next only when it issued           to 15; kept (commit 4b9c445)
=================================  =============================================

The last_line failure is a race that the specification leaves open.  With
S2M DRS held back and a bank's tracker full of stores, the answers of
matched loads fill the bank's four answer places, and a load that has not
yet issued then waits for a place.  Release 1.1's RTL issued the eleventh
load of the bank just before the places filled.  The part is kept as it
was, and its reliance on that order is listed as a weakness of the
testbench (section 4).  Slot reads and slot writes keep their old turns,
since the kept form passes without a change there.

1.2 A queue write and a saved ticket
------------------------------------

A ``QCMD`` write cleared the queue's saved-ticket flag and set the ticket
row's head to the staged ``HEAD``, and the row's head holds the saved
ticket.  The next load then fetch-added the head and the entry of the
saved ticket was never returned.  The write now keeps the flag and the
row head while the flag is set, in both forms that saved_rewrite drives
(``HEAD`` at the remote head, and the staging registers written back as a
``QCMD`` read returned them).

1.3 Idle and kept slots
-----------------------

The bank's idle leaves kept slots aside, but the top's busy term counted
every request and response in its read lane, read response port and
verdict registers, which a kept slot's background reads pass through.
The top now leaves the read lane, the read responses, the verdicts, the
line actions and the park results out of its busy term.  Every read of an
operation holds a tracker entry, which the bank counts until its result
returns, so an operation is still seen.

2 Equal-mix throughput
======================

The roundtrips run now offers a store and a load every two cycles to 16
half-full rings, offers every empty load again, and counts slot writes and
loads answered with an entry over 4,000-cycle windows.  The previous
workload sent stores and loads as fast as credits allowed, and many loads
were answered empty while their rings held entries, so it completed about
two stores for each load.  The following table gives the figures of
commit 4ec1df3 on release 1.1's RTL, which the first mend left the same to
within one operation a window, and those of commit 4b9c445.

============  ===========  ============  =========  ===========  ============  =========
Round trips   Stores, 1.1  Entries, 1.1  GB/s, 1.1  Stores, new  Entries, new  GB/s, new
============  ===========  ============  =========  ===========  ============  =========
15 + 80       0.500        0.500         54.42      0.500        0.500         54.42
48 + 47       0.500        0.471         52.83      0.500        0.472         52.90
80 + 15       0.500        0.345         46.01      0.501        0.347         46.19
============  ===========  ============  =========  ===========  ============  =========

Stores and entries are per cycle, on release 1.1's RTL (1.1) and on
commit 4b9c445 (new).  The testbench runs clk at 1.176 ns, so one
operation per cycle prints 54.42 GB/s.  On release 1.1's RTL, windows of
2,000 cycles at 48 + 47 ranged from 52.65 to 53.09 GB/s, and of
4,000 cycles from 52.72 to 52.95, against 52.84 over 20,000 cycles.  The
offered rate was also stepped with a build that was not kept, over
10,000-cycle windows.  The following table gives entries per cycle.

============  =======  =======  =======
Offered each  15 + 80  48 + 47  80 + 15
============  =======  =======  =======
0.46          0.460    0.460    0.374
0.48          0.480    0.480    0.361
0.49          0.490    0.480    0.355
0.50          0.500    0.470    0.346
0.51          0.491    0.461    0.338
============  =======  =======  =======

At 48 + 47 the mix is lossless up to 0.48 + 0.48 per cycle.  Beyond it,
with about 21 of the 24 entries in use, the claim rules turn loads of
queues that already hold a ticket into empty answers.  At 80 + 15 no rate
is lossless.  An operation there holds its entry for 12 + 80 + 15 / 2 =
99.5 cycles on average, so one operation per cycle would need about 25
entries a bank.  Both goals stay open in tb/pending.  Loads alone over
10,000 cycles give 36.46 GB/s on commit 4b9c445 (36.40 on release 1.1's
RTL), and stores alone 44.24 GB/s.

3 The second revision's top
===========================

The new bank RTL changes both banks' layouts and views, and the top's busy
term changes the top's netlist, so every level but the line-data
partitions was laid out again (the line-data partitions' final DEFs kept
release 1.1's SHA-256).  Every level routed as before except the second
revision's top.  Its global route at a placement density of 0.30 read
10,772 tracks of overflow, against 2,925 for release 1.1's netlist in the
same flow, with its tightest gcells at x = 308 um just below the line-data
partition (139% of what detailed routing can fill).  Its detailed route
ended with 1,882 markers, 1,646 of them between x = 280 and 340 um in the
bottom 10 um of the strip, and the route stage failed on them.

The nets in the overflowing gcells of the strip were led by the root nets
of seven clock gates' trees, each in about 100 of them.  Those gates clock
the slot-write places of the fabric request lanes (``u_fabric_req`` pair
places, 16 groups of 80 flops).  In release 1.1's layout the 1,280 flops
stood in a column 25 um wide east of the line-data partition.  In the new
one they were spread from x = 80 to 340 um along the strip and the spine,
and their trees and wires ran along the strip.  Three inputs of the
top's layout had changed.  The top's own netlist changed only in its busy
term.  The new banks' views give the write-lane outputs up to 37 ps later
(``wr_line``), which the timing-driven placer weighs.  The second
revision's bank outline follows its netlist's cell area and took one row
more (78.030 um against 77.760 um), so the strip beneath rqc_linedata
lost two 0.192 um steps (10.560 um against 10.944 um).  Which of them
moved the places was not isolated.

The following table gives the attempts, each on the same placed or
clock-tree database where it could be.  Overflow is that of the global
route in tracks, and markers are the detailed route's count when the run
ended or was stopped.

===============================  ========  =======  ==========================
Attempt                          Overflow  Markers  Outcome
===============================  ========  =======  ==========================
density 0.30 (as before)         10,772    1,882    route stage fails
hold repair held off the         10,183    2,944    stopped; the 151 hold
partition inputs and their                          buffers of the strip's
ports                                               corner fell to 15
those places held east of the    34,150    85,666   router rests; 583% at the
line-data partition (a region)                      partition's south-east
                                                    corner
density 0.35                     12,466    12,766   stopped in the fifth round
global-route adjustment 0.10     2,921     1,717    stopped in the seventh
                                                    round
density 0.26                     12,307    0        routed; repair ends at
                                                    +1.6 ps setup, +5.1 ps
                                                    hold
===============================  ========  =======  ==========================

At 0.26 the placer spreads the top's own cells further over the south
regions, and the detailed route closed in its seventh round although the
global route's overflow was larger.  The second revision's top takes that
density (commit a501f73).  It has about 1,500 more cells after the tree
stage than at 0.30, most of them repair buffers.

4 Closing run and sign-off
==========================

The closing run built every level of both revisions at 8 threads in a
clean checkout of commit 4b9c445 (``make signoff``).  Its own checks and
partition runs showed two faults that no layout change needed: the top's
mutant draw stood at 24 of 30 (the CI run of that commit failed on it),
and the second revision's bank failed its outline goal (7,786.8 um²
against 7,759.9).  Commits a6a6415 to a381228 added the testbench part
atom_turns, set that goal at the outline that the 56% rule now gives,
and changed documents only.  The checkout was then moved to commit
a381228 and ``make signoff`` run there again.  It rebuilt nothing, since
no input of a stage had changed, and ran every sign-off step and own
check at a381228.  ``make release`` followed in the same checkout, level
by level as the records came in.

The verdicts are given in the following table.

=================  ===============================  ====================
Level              ``make signoff`` at a381228      ``make release``
=================  ===============================  ====================
rqc_bank           PASS, 27 checks                  PASS, 28 checks
rqc_linedata       PASS, 27 checks                  PASS, 28 checks
rqc_top            OPEN, 27 checks, goals open      FAIL (goals), 28 pass
rqc_bank_r2        PASS, 27 checks                  PASS, 28 checks
rqc_linedata_r2    PASS, 27 checks                  PASS, 28 checks
rqc_top_r2         OPEN, 27 checks, goals open      FAIL (goals), 28 pass
=================  ===============================  ====================

The tops' goals fail only on the two throughput goals that ``tb/pending``
lists (52.9 and 46.19 GB/s against 54).  Every own check passes apart
from the second revision's spine: ``make layout-checks REVISION=_r2``
reads 73.4% of the M4 tracks between u_bank2 and u_bank3 against 70%
(74.8% in release 1.1), and ``make signoff`` fails on that step.  The
gate-level tests, reset_min among them, passed at both tops.  The figures
of the closing run are given in the following table, base and second
revision, bank / line data / top.

==========================  ==========================  ==========================
Figure                      Base                        Second revision
==========================  ==========================  ==========================
Setup at SS (ps)            52.7 / 132.4 / 103.6        54.0 / 86.0 / 24.0
Hold (ps)                   5.0 / 7.7 / 3.7             2.8 / 7.2 / 4.1
Flat timing (ps)            +39.9 setup, +3.7 hold      +14.0 setup, +5.4 hold
Power (mW)                  14.94 / 25.55 / 88.53       14.89 / 25.57 / 88.29
Static IR drop              0.23% / 0.22% / 1.42%       0.23% / 0.18% / 1.25%
Placed cells                24,313 / 23,799 / 22,615    24,358 / 24,918 / 23,666
Block cells                 143,666                     146,016
Spine's worst cut           63.9%                       73.4%
==========================  ==========================  ==========================

The second revision's top was compared with release 1.1's, placed again
from commit 6574d9c to its tree stage for this purpose: its die and its
2,605 signal pins (name, layer and rectangle) are equal, and only the
names of the nets on two scan outputs differ.  The two supply pins were
left out, since their shapes at the tree stage are not the final ones.  ``make pins-compare`` found the base top's 2,500
south and 103 west pins equal to the second revision's.  The base top of
release 1.1 was not rebuilt, so its north pins were not compared.

Against release 1.1 the base block has 1,005 cells more and the second
revision 1,678 more, most of them in the banks (252 in each base bank and
318 in each second-revision bank, the new
issue-stage logic and its repair) and in the second revision's top (406,
its lower placement density).  The final DEFs' SHA-256 are in the README.
Commit be78b23 changed a comment of the second revision's top settings,
which the flow's stamps count as an input.  A clean clone of it rebuilt
the second revision's levels (``make views-r2``, 9.5 minutes) to final
DEFs with the same SHA-256 as the closing run's.


5 Weaknesses and what was not checked
=====================================

* last_line needs every bank's loads to issue before the answers of
  matched loads fill the bank's answer places, an order that the
  specification does not give.  Any change to the bank's issue order can
  fail it by chance.
* read_latency checks the 8-cycle bound while eighteen stores of a full
  ring wait, which the specification now qualifies (no other request of
  the bank ready).  It passes with a worst of 8 cycles because the
  re-reads of that ring, at a ``GAP`` of 255, do not fall on its loads.
* A save or row update still waits while a slot read of a load is ready
  in every cycle.  Read credits bound those reads to four in every six
  cycles in the traffic of the bench, but no part measures the longest
  wait.
* The simulator ignores ``process::srandom`` for ``$urandom``, so the
  parts written before this change draw the same choices at every
  ``+seed``.  The new parts seed ``$urandom`` themselves.  Sign-off runs
  every part at its default draw, so entry_wait runs on one bank and
  reread_polled on bank 0 only.  The top's control mutant 93, which
  inverts the lowest level's pending flag in bank 3 alone, survives for
  that reason.
* entry_wait draws read round trips of 10 to 20 cycles, where the failure
  on the old RTL needed 33 or less.  Its check of head re-reads while the
  last load waits rests on that long wait, since the specification gives
  no longest interval between re-reads.
* The second revision's top routed only at a placement density of 0.26,
  the fifth setting tried, and the cause of the spread of the slot-write
  places was not isolated (section 3).
* The hold classes of the tops were not sorted again, and the pins of
  the base top were compared with the second revision's and not with
  release 1.1's layout, which was not rebuilt.
