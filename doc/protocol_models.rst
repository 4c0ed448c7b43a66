.. ============================================================================
.. protocol_models.rst : model checks of the queue protocol
.. ============================================================================

===================================
Sodalite-RQC protocol models
===================================

1 Models
========

The queue protocol is checked by two Murphi models in ``model/``.  The
message model (``rqc_messages.m``) holds two banks in different blocks,
each serving one queue on a single ring in remote memory, and every
message between them and that memory.  The bank pipeline model
(``rqc_bank_pipe.m``) holds one bank cycle by cycle, with its ticket rows,
issue pipeline, tracker and caps, in front of the same remote memory.

Both are checked with Rumur (Debian package ``rumur``, installed by
``make -C model deps``).  ``make model`` runs ``model/run_models.py``,
which writes each run's model into ``build/model``, generates the
verifier, compiles it with ``-O2 -mcx16`` and runs it on four threads
(``--threads`` sets another count).  A run that is not decided within 300
seconds fails.  A run sets a few constants of its model.  A run of the
specified behaviour must end with no error.  Every other run breaks one rule of the
specification and must end with the fault that the rule excludes, so that
each check is seen to fail.  The runs are not part of CI.

Tickets wrap at 32 in place of 2^32, with signed differences as in the
block.  Every rule depends only on ticket differences and on tickets
modulo the ring size, so both models shift all tickets of a ring by whole
laps to keep its head in the first lap.  A copy that lags further than
the window (7 tickets) is raised to the window's lower edge, where it
decides every full check and sequence word as the true copy would.  A
check fails if any live ticket leaves the window.

2 Message model
===============

2.1 Contents
------------

Each bank has a tracker of ``ENTRIES`` entries with ages, a head copy,
the store cap and a small number of posted slot writes in flight.  Every
fetch-add, head re-read, slot read and slot write is a message.  The
memory answers a read in one step and the bank takes the answer in
another, so stale answers are covered.  A posted write lands at any later
time.  Matched data may be dropped for want of a payload line, and is
then read again without counting a retry.  A message for an entry in a
state that does not expect it is an error.

The following table lists the two configurations of the specified
behaviour.

=====================  ===================================================
Run                    Configuration
=====================  ===================================================
msg_two_producers      ring of 4, reserve 1, claim limit 1, retry limit 1,
                       2 entries and store cap 1 per bank, both banks
                       store, bank 0 loads
msg_claims             ring of 4, reserve 2, claim limit 2, retry limit 2,
                       2 entries per bank, bank 0 loads, bank 1 stores
                       with store cap 2 and 2 slot writes in flight
=====================  ===================================================

2.2 Checks
----------

* Ownership: a slot write of ticket *T* finds the slot last written by
  ticket *T* - size, so no two producers hold one slot in one lap.
* Data: a matching slot read finds the entry written for its ticket, and
  no slot is written while it holds an entry that is neither answered nor
  held in the bank.
* Order: a load answers an entry only while no other claim of its queue
  holds an older ticket.
* Drain: from every reachable state the banks can reach a state in which
  every ticket taken was written and read and no entry is in use
  (``liveness``).  The checker also fails on a state with no successor.

2.3 Left out
------------

Fetch-adds that are performed in order are performed when they are sent,
which reaches the same orders of tickets.  Payload lines, credits, lane
arbitration, the gap between head re-reads, register access and resets
other than a lost store are not modelled.

3 Bank pipeline model
=====================

3.1 Pipeline
------------

A host operation, or a pending row update, enters the read stage, where
the ticket SRAM is read.  The loop stage takes that row, or the row of
the op one stage ahead (the loop result waiting in the write register),
or the row written at the edge of its own read (the write in flight).
It then predicts the ticket, applies the caps, allocates or takes an
entry and sends the fetch-add.  The result is written one cycle later.
A read and a write of one row at the same edge return the old row, as
the SRAM model does.

Returned tickets ahead of the row, re-read heads and saved tickets are
row updates.  An update waits in a buffer of one and enters the read
stage in a cycle without a host operation, so it passes the same loop and
bypass.  Tail and head updates that find the buffer full are dropped,
since the row holds hints apart from a saved ticket.  A saved ticket
waits in its entry until its update issues.

An operation enters the read stage only while an entry is free for it,
counting the op in the loop stage, or while it is a load that will take a
kept slot of its queue.  Stores also count against the store cap there.
The loop stage stalls only if a kept slot has gone in between, and then
keeps the row that it has merged.

A load that needs a new ticket claims as at the kept-slot limit while the
kept slots are at ``KEPT_LIMIT``.  The entry rules add three constants,
which the following table gives for the bank and for the model's runs.

=================  ================================  ==========  ==========
Constant           Rule                              Bank (24)   Model (4)
=================  ================================  ==========  ==========
``STORE_ROOM``     free entries that a store leaves  2           1
``SHORT_FREE``     loads claim as at the limit with  2           1
                   this many entries free or fewer
``BOUND_GAP``      loads claim as at the limit once  4           3
                   loads and kept slots hold
                   ``ENTRIES - BOUND_GAP``
=================  ================================  ==========  ==========

A store enters the read stage only while more than ``STORE_ROOM`` entries
are free, counting the op in the loop stage.  The model's runs keep the
bank's relations (``SHORT_FREE = STORE_ROOM`` and ``BOUND_GAP =
STORE_ROOM + 2``) with a store room of 1.  At 4 entries the claim bound is
1, so one load can still claim freely, and three claims that wait leave
exactly the entry that a store may not take.  The first form of the rule
(store room 3, loads short below 3, bound ``ENTRIES - 4``) is the setting
``STORE_ROOM = 3``, ``SHORT_FREE = 2``, ``BOUND_GAP = 4``.

The entry rules read the counts as the bank does.  The count of used
entries and the count of claims are those of the previous cycle, and the
allocation that the loop stage made in that cycle is added, so entries
freed in the previous cycle still count.  The store room reads the same
count.  A check fails when a store leaves fewer than ``STORE_ROOM`` entries
free by the true count, or when a load claims freely while the true counts
break ``SHORT_FREE`` or the claim bound.

Each cycle one host operation can arrive, one fetch-add response and one
read response can return, one slot write leaves and one load answers.
Tracker events of a cycle act before the loop stage, so a kept slot made
in that cycle is seen by a load issuing in it.  Fetch-adds to one word
are performed in the order sent.  Another block can take tickets of one
ring and write them once its own exact full check allows.

3.2 Runs
--------

The following table lists the configurations of the specified behaviour.
Every one has a retry limit of 1, a store cap of 1 and one slot write in
flight.

=====================  ===================================================
Run                    Configuration
=====================  ===================================================
pipe_one_queue         1 queue, ring of 2, reserve 1, claim limit 1, 2
                       entries, kept limit 1, another block storing
pipe_claims            1 queue, ring of 4, reserve 2, claim limit 2, 3
                       entries, kept limit 2
pipe_idle_queue        2 queues, rings of 2, reserve 1, claim limit 1, 3
                       entries, kept limit 1, queue 0 idle and polled
                       once, host stores and loads to queue 1
pipe_polled_queue      as pipe_idle_queue with 2 entries, loads only, and
                       another block storing into ring 1
=====================  ===================================================

The entry rules are checked in pipe_idle_queue with 4 entries, the model
column of the table in section 3.1, two polls of the idle queue, a claim
limit of 2 for it and a ticket window of 4 (pipe_entry_rules).  The two
polls, a claim of queue 1 and a store of queue 1 then meet in 4 entries.  pipe_entry_rules_exact is the same with exact counts.  Its store
cap and kept limit add up to 2, above the claim bound of 1, so the runs
would also show whether the claim bound rests on D13 at this size.

The other runs each break one rule in one of these configurations.
pipe_caps_fill_tracker is pipe_idle_queue with 2 entries, and
pipe_store_room_only is pipe_entry_rules without the claim bound.
pipe_counts_uncorrected is pipe_store_room_only with the counts of d15d8bc
(the store room adds only the previous cycle's store allocation, and the
loads' short test adds no allocation).  pipe_room_count_uncorrected keeps
the loads' corrected count and leaves only the store room uncorrected, so
that the store check is seen to fail as well.

The runs of uncorrected counts leave out the claim bound because, at 4
entries, a bound of 1 leaves no room for a count error to matter.  Each
queue then holds at most one claim entry, since a load that claims at the
limit needs a queue without a ticket, and with the store cap of 1 the
tracker never holds more than 3 entries.  This follows from the rules and
was not checked by a run.

The checks are those of the message model, each queue's ring must drain
on its own, and every head copy (row, write register and store entries)
must stay at or below the remote head plus the bank's loads whose
fetch-add has not been performed.

3.3 Reductions
--------------

The pipeline model is cut down so that its runs end within five minutes.
The following reductions hold in every run of it.

* Tracker entries are moved to the index of their age after every clock
  edge, with free entries last, and the owner of a pending saved ticket
  follows its entry.  States that differ only in which entry holds which
  op are stored once.  Where several entries are ready in one cycle (slot
  write, answer, saved ticket to the row), the model takes the oldest, as
  the bank's age matrix does.
* Fields that nothing reads any more are undefined, or set to zero, so
  that they add no states.  These are the row write in flight unless the
  next loop stage holds an op of its queue, the previous cycle's counts
  unless the next loop stage holds a load, the limit flag of a kept or
  saving entry, and the head copy of a store whose slot write has left.

The runs of the entry rules also narrow the ticket window from 7 to 4.
With a ring of 2 and a reserve of 1, a head copy raised to the window's
lower edge still decides the full check of every store exactly, because
the claim limit of 1 on queue 1 keeps every store ticket at most 1 below
the remote head.  The window check fails if any live ticket leaves the
window.

One poll of the idle queue with a claim limit of 2 on queue 1 in its
place was tried as a further cut and dropped.  Queue 1 has a producer, so
a claim limit of 2 with a reserve of 1 breaks D1.  Without the claim bound
that setting also reached the error "slot data for an entry that does not
wait for it" after 179,365 states (commit 217056c).  In its trace queue 1
held a kept slot of ticket 0 and a saved ticket 31.  A load took the kept
slot, and a younger load took the saved ticket at the limit.  The older
load then passed the retry limit, which turned the younger one into a
saving entry while its slot read was still in flight.  Whether a queue
can hold a kept slot and a saved ticket together within D1 (for example
a ring of 4 with a reserve and claim limit of 2) has not been checked.

3.4 Left out
------------

Reads are answered when their response returns.  Read requests are not
limited per cycle, and the gap between head re-reads, credits, payload
lines, the descriptor SRAM and register access are not modelled.  Only
the entry rules read cycle-old counts.  The kept-slot count and the store
cap read exact counts, where the bank's are a cycle old as well.  The
entry rules are checked with two queues only, so a tracker full of claims
of many idle queues, each with a saved ticket, is not reached.  The bank
marks a load that takes a saved ticket at the claim bound as one that
claimed at the limit, from that case.  The bank's own store room of 2 needs
5 entries for a claim bound of 1, so the runs use a store room of 1 at 4
entries.  Even after the reductions of section 3.3, pipe_entry_rules,
pipe_entry_rules_exact and pipe_store_room_only do not finish within
five minutes (section 4).
They are kept out of the default set of ``make model`` and run only when
named.  The deadlock without the claim bound was found in a run of 87
minutes, and the two runs of the final rule found no error in runs of
just over two hours each (section 4).

4 Results
=========

The following table gives the result of one run of the default set at
commit 217056c, made with ``python3 run_models.py --threads 3 --timeout
300`` in ``model/`` on a machine shared with other work (load average
about 30 on 15 cores).  A run that ends at an error stops early, so its
state count depends on the threads.  The 23 runs checked for 10 minutes,
liveness included, and took 14 minutes with generation and compilation.
The longest run took 119 seconds.  The two runs of uncorrected counts
were repeated at commit f08243a, which changes only the settings of the
entry-rule runs, and their rows give that result.

===========================  ==========  =======  ==============================
Run                          States      Seconds  Result
===========================  ==========  =======  ==============================
msg_two_producers             1,834,601       95  no error
msg_claims                    1,453,852       99  no error
msg_two_consumers               728,404       11  unread entry overwritten
msg_reserve_below_claims         58,720        1  unread entry overwritten
msg_pending_load_answers         25,287        1  answered out of order
msg_atomics_reordered            22,586        0  answered out of order
msg_sequence_equals_ticket           41        0  wrong entry matched
msg_unsigned_compare             56,061        1  slot written by two producers
msg_stale_row                     6,073        0  slot written by two producers
msg_lost_store                  214,058       32  ring cannot drain
pipe_one_queue                  335,466       84  no error
pipe_claims                     260,496       68  no error
pipe_idle_queue                 266,888       66  no error
pipe_polled_queue                26,728        4  no error
pipe_no_loop_bypass              71,767        4  head copy ahead
pipe_no_write_bypass             55,429        3  head copy ahead
pipe_no_kept_bypass              23,491        1  answered out of order
pipe_kept_limit_empty            16,274        3  queue 1 cannot drain
pipe_caps_fill_tracker           21,339        5  queue 1 cannot drain
pipe_cap_waiting_only           423,339      119  queue 0 cannot drain
pipe_stale_row                    1,267        0  unread entry overwritten
pipe_counts_uncorrected             796        0  load claimed past the rules
pipe_room_count_uncorrected       1,285        0  store took a load's entry
===========================  ==========  =======  ==============================

The message model is unchanged, and its runs that end with no error
explored the same states as before.  The pipeline runs that explore
their whole state space (those with no error and those that fail a
liveness check) explore 1.5 to 5 times fewer states than before the
reductions of section 3.3.  Every run still ends with its expected
result.  pipe_counts_uncorrected fails on the loads' short test, and
pipe_room_count_uncorrected on the store room, so both new checks are
seen to fail.

The three runs that are kept out of the default set were made at commit
f08243a with ``python3 run_models.py --threads 1 --timeout 300 --only
RUN`` in ``model/``, all three at once.  Each was stopped at 300 seconds.
The following table gives the last count of explored states that the
checker printed before it was stopped, and the time of that count.  No
error had been found, but a run that is stopped checks neither liveness
nor the states that it did not reach, so these rows give no result.

===========================  =============  =======  =========================
Run                          States         Seconds  Result
===========================  =============  =======  =========================
pipe_entry_rules              over 900,000      265  timed out, unchecked
pipe_entry_rules_exact        over 900,000      269  timed out, unchecked
pipe_store_room_only          over 900,000      278  timed out, unchecked
===========================  =============  =======  =========================

The same three runs were made again at commit 345e2ac with ``python3
run_models.py --threads 1 --timeout 5400 --only RUN --build
../build/model_long_RUN`` in ``model/``, all three at once beside other
work (load average about 13 on 15 cores).  The following table gives
their results.

===========================  ===============  =======  =======================
Run                          States           Seconds  Result
===========================  ===============  =======  =======================
pipe_entry_rules             over 9,510,000     5,400  timed out, unchecked
pipe_entry_rules_exact       over 9,200,000     5,400  timed out, unchecked
pipe_store_room_only              6,251,357     5,188  queue 1 cannot drain
===========================  ===============  =======  =======================

pipe_store_room_only explored its whole state space and ends with its
expected result: without the claim bound the store room alone lets the
tracker deadlock at 4 entries.  The two runs of the final rule had
explored all their reachable states when they were stopped: their logs
end with the checker's ``trying to prove remaining liveness
constraints`` after 4,612 and 4,639 seconds, so no invariant failed and
no state was stuck, but the proofs that each queue drains were cut off
with 8.87 and 8.58 million constraints open.

The two runs of the final rule were made a third time at commit 1ebb388
(the model is unchanged from f08243a) with ``python3 run_models.py
--threads 1 --timeout 18000 --only RUN --build DIR`` in ``model/``, both
at once beside the clean-checkout sign-off of that commit (load average
about 30 on 15 cores for the first two hours).  Both ran to the end.

===========================  ===============  =======  =======================
Run                          States           Seconds  Result
===========================  ===============  =======  =======================
pipe_entry_rules                   9,511,140    7,783  no error found
pipe_entry_rules_exact             9,206,729    7,670  no error found
===========================  ===============  =======  =======================

The checker's status for each is ``No error found``: every invariant held
in every reachable state, no state was stuck, and the liveness properties
``queue 0 drains`` and ``queue 1 drains`` were proved.  The final entry
rules, with the bank's relations between ``STORE_ROOM``, ``SHORT_FREE``
and ``BOUND_GAP`` (section 3.1) at a store room of 1 and 4 entries, are
therefore checked to the end in the cut-down model of section 3.3, with
the limits of section 3.4.  The runs stay out of the default set of ``make model``,
which is kept under five minutes a run.

Each checker explored about 3,400 states per second on one thread under
that load.  The largest default run of the pipeline model (pipe_one_queue)
explores 335,466 states, so the runs of the entry rules are at least 2.7
times larger than it.  An earlier run of pipe_entry_rules at commit
217056c, with the setting dropped in section 3.3, had explored 2.47
million states on three threads in 264 seconds without finishing.

Before the cut, at commit 2323418, pipe_entry_rules had explored 8.5
million states in 290 seconds with two polls of the idle queue, a window
of 7 and no sorting of entries, and pipe_counts_uncorrected found no error
within 150 seconds.  At commit 77dcb57, runs of the first form of the
rule (a store leaves three entries, loads short below three, bound
``TRACKER_DEPTH - 4``), scaled to a store room of 1 at 3 entries with
exact counts, ended as specified.  pipe_store_room_only found its deadlock
in 519,713 states and 95 seconds, and pipe_entry_rules ended with no error
in 571,882 states and 97 seconds.

The counterexample of pipe_store_room_only at 77dcb57 runs as follows.  A store and a
load of queue 1 pass with ticket 0.  The poll of idle queue 0 claims ticket
0 of its ring in entry 0, and a load of queue 1 claims ticket 1 in entry
1, both freely, since no kept slot exists yet.  One entry is free, and a
store needs two.  The poll's ticket is never written, because queue 0 has
no producer, and queue 1's claim waits for the store of ticket 1, which
waits for an entry.  Both claims time out into kept slots, and loads of
queue 1 take the kept slot and give it back, so no entry is ever freed.
At 4 entries the same deadlock takes two polls and a claim of queue 1.  The checker reports it only after the whole state
space has been explored, which the run did not reach within five minutes.

5 Rules for the specification
=============================

5.1 Producer a lap ahead of a claim
-----------------------------------

A producer one lap ahead of a slot that is claimed but unread cannot
overwrite it when both of these hold:

* the ring has exactly one consuming queue, in one bank of one block,
  while any number of queues in any blocks may produce into it, and
* the ring's reserve is at least that queue's claim limit.

Every ticket that the queue holds (loads in flight, kept slots and a
saved ticket) then lies within the claim limit below the remote head.  A
producer writes ticket *T* only when ``T - head < size - reserve`` for a
head that is at most the remote head, so ticket ``T - size`` is below
every claim.  The reserve and the claim limit close the hazard.  The
background re-read of kept slots is not needed for it.

With two consuming queues, one can move the head any distance past a
ticket that the other holds, so no reserve closes the hazard
(msg_two_consumers with reserve 2 and claim limits 1 and 1).  The entry is
lost and the late load reports an overrun.  The rule for software in
section 5.4 of the interface specification (reserve at least the sum of
the claim limits of all consumers) is therefore not enough.

5.2 Decisions
-------------

The following table lists what the models needed decided.  Each decision
must be stated in the specification.

====  ========================================================  ================================
No.   Decision                                                  Shown by
====  ========================================================  ================================
D1    One consuming queue per ring, reserve at least its claim  msg_two_consumers,
      limit (section 5.1).                                      msg_reserve_below_claims
D2    When a load passes the retry limit, every younger load    msg_pending_load_answers
      of its queue answers empty, also one whose fetch-add is
      still out.  That ticket becomes a kept slot when it
      returns.
D3    The transport engine performs the fetch-adds of one lane  msg_atomics_reordered
      on one word in the order sent.  Responses may return in
      any order.
D4    A head re-read carries the tag of one waiting store.      model construction
      That entry stays allocated until the word returns, even
      after its slot write has left.
D5    Sequence word T + 1 and signed 32-bit differences for     msg_sequence_equals_ticket,
      every ticket and sequence word comparison.                msg_unsigned_compare
D6    The QCMD write loads the ticket row with the ring's tail  msg_stale_row, pipe_stale_row
      and head.
D7    A store whose ticket is lost in a reset blocks the ring   msg_lost_store
      until software re-initializes it.
D8    A head copy can only be trusted while it lags the remote  analysis, since both models
      head by less than 2^31 tickets.  The bank must re-read    keep copies within the window
      the head before a slot write when the copy may be older,
      for example after a set time without a refresh.
D9    Both row bypasses are needed for correctness, because a   pipe_no_loop_bypass,
      saved ticket lives in the head half of the row.  While a  pipe_no_write_bypass
      queue has a saved ticket, head updates are not written,
      and a store takes the saved ticket plus 1 as its head.
D10   A kept slot made in a cycle is bypassed into a load of    pipe_no_kept_bypass
      its queue in the loop stage of that cycle.
D11   At the kept-slot limit a queue with no claim may claim    pipe_kept_limit_empty,
      one ticket, which is saved in its row if its load ends    pipe_polled_queue
      empty.  The limit is checked when a ticket is claimed.
D12   The store cap counts every store that holds an entry.     pipe_cap_waiting_only
D13   Stores up to the store cap and kept slots must leave an   pipe_caps_fill_tracker
      entry for a load that needs a new ticket, so
      ``STORE_CAP + KEPT_LIMIT`` must stay below
      ``TRACKER_DEPTH``.  Kept slots can exceed the limit by
      the loads that had claimed before it was reached, so the
      sum needs that margin as well.
D14   Row updates issue in cycles without a host operation and  pipe runs
      pass the loop.  An op enters the read stage only with an
      entry for it, or to take a kept slot.
D15   A store room alone deadlocks when claims that wait for    pipe_store_room_only,
      stores fill the entries that stores may take.  Loads      pipe_entry_rules
      therefore claim as at the kept-slot limit once loads and
      kept slots hold ``TRACKER_DEPTH - 4`` entries, and a
      load that takes a saved ticket there counts as one that
      claimed at the limit.
D16   The counts that the entry rules read are a cycle old,     pipe_counts_uncorrected,
      so the previous cycle's store and load allocations are    pipe_room_count_uncorrected
      added to them, for the store room and for the loads'
      short test alike.
====  ========================================================  ================================

The reset values of ``LIMITS`` (``TRACKER_DEPTH / 2`` and
``TRACKER_DEPTH / 2 - 4``) keep D13.  Under D14 a continuous stream
of host operations delays row updates, and a saved ticket holds its entry
meanwhile, so the read stage should give updates a turn at a fixed
interval.

6 Directed tests
================

Each counterexample becomes a testbench run.  Rings start with
tail = head = 0 and every sequence word 0.  A held response or write is
one that the fabric model delays until the step that releases it.

**T1, msg_two_consumers.**  Ring of 4, reserve 2, claim limit 1, with a
second consumer of the ring played by the fabric model.  The block's load
claims ticket 0 and its slot read is held.  Stores take tickets 0 to 4,
with the fetch-add response of ticket 0 held.  The fabric consumer takes
tickets 1 to 3 as they are written, the store of ticket 4 writes slot 0,
and then the held response and read are released.  Expected: the load
answers empty, OVERRUN_COUNT is 1, IRQ_STATUS.OVERRUN is set, and no
entry is answered twice or out of order.

**T2, msg_reserve_below_claims.**  Ring of 4, reserve 2, claim limit 2,
retry limit 2.  Loads L1 and L2 claim tickets 0 and 1 with their
fetch-add responses held.  Stores take tickets 0 to 4, with the
fetch-add response of ticket 0 held.  Expected: the store of ticket 4
re-reads the head and writes only after ticket 0 is read, and every
entry reaches a load in ticket order without an overrun.

**T3, msg_pending_load_answers.**  Ring of 4, reserve 2, claim limit 2,
retry limit 2.  Stores take tickets 0 and 1, ticket 0's fetch-add
response is held and ticket 1 is written.  L1 claims ticket 0, and L2
claims ticket 1 with its fetch-add response held.  L1 reads slot 0
twice, and then L2's response is released.  Expected: L1 and L2 answer
empty.  Once ticket 0 is written, the next two loads answer entry 0 and
then entry 1.

**T4, msg_atomics_reordered.**  Two loads to an empty ring of 4.  The
fabric model performs their fetch-adds in order but returns L2's
response first, and stores then write tickets 1 and 0.  Expected: L1
answers entry 0 before L2 answers entry 1.

**T5, msg_sequence_equals_ticket.**  A zeroed ring and one load.
Expected: an empty answer and no overrun.

**T6, msg_unsigned_compare.**  Ring of 4, reserve 1.  A load claims
ticket 0 before any store, then stores write tickets 0 and 1, then two
loads follow.  Expected: the first load answers empty with no overrun,
and the next loads answer entries 0 and 1.

**T7, msg_stale_row and pipe_stale_row.**  A queue is run to
tail = head = 1000 and disabled.  Its ring is re-initialized at 0 with
size 64 and reserve 8, and the queue is written with ``QCMD`` and
TAIL = HEAD = 0.  Stores follow with no consumer.  Expected: the row
holds 0 and 0, the store of ticket 56 and all later ones wait, and no
slot is written twice.

**T8, msg_lost_store.**  Ring of 4, reserve 2, claim limit 2.  rst_n is
asserted while the fetch-add of ticket 0 is in flight, and software then
follows the recovery in section 5.4 of the interface specification.
Expected: the queue is disabled after the reset, and after the
re-initialization the ring drains in order.

**T9, pipe_no_loop_bypass.**  Kept limit 1.  A load to an idle queue
becomes a kept slot.  A load to a second queue claims a ticket at the
limit, ends empty and saves its ticket in the row.  A store to the
second queue issues in the cycle after the row update of the save.
Expected: the store's head copy is the saved ticket plus 1, the next load
of the queue takes the saved ticket, and every entry of its ring is
answered in order.

**T10, pipe_no_write_bypass.**  As T9, with the store two cycles after
the row update.  Expected: as T9.

**T11, pipe_no_kept_bypass.**  Ring of 4, claim limit 2.  L1 holds
ticket 0 and makes its last slot read.  L2 of the same queue is in the
loop stage in the cycle in which L1's read response passes the retry
limit.  Expected: L2 takes ticket 0 as a kept slot and no fresh ticket,
and entries are answered in ticket order.

**T12, pipe_kept_limit_empty.**  KEPT_LIMIT idle queues are polled once
each.  Stores then fill a further queue's ring, and loads follow.
Expected: every entry of that ring is dequeued.

**T13, pipe_caps_fill_tracker.**  Idle queues are polled up to the kept
limit, stores to full rings fill the store cap, and a load to one of
those rings follows.  Expected: the load gets an entry and its ring
drains.  This run needs ``LIMITS`` values that keep D13.

**T14, pipe_cap_waiting_only.**  Ring of 64, reserve 8, row
tail = head = 0, and the remote tail moved to 56 by the fabric model.
40 stores arrive in consecutive cycles, then a load of the queue.
Expected: stores beyond ``STORE_CAP`` wait in the top, the load gets an
entry, and the ring drains.

**T15, head copy lag (D8).**  The row holds tail = head = 0.  The fabric
model moves the remote tail and head of the ring by 2^31 + 8 and leaves
it full, then one store arrives.  Expected: the store re-reads the head
and does not write into the full ring.

**T16, pipe_store_room_only (D15).**  Kept limit 24, and 21 idle queues
of one bank on zeroed rings, polled back to back so that every poll
claims before the first one times out.  A store to a further queue of the
bank follows, then loads of that queue.  Expected: the polls after the
20th claim as at the limit and save their tickets, the store takes an
entry and is written, and its load answers the entry.  The testbench
part claim_bound (run store_room) follows it at the reset value of
``KEPT_LIMIT``.

**T17, store_room_late (D16).**  Loads hold 21 entries of one bank, and a
store is issued in the cycle after the 22nd load allocates.  Expected: the
store waits until at least three entries are free, and never takes one of
the last two.  This part is to be added to the regular runs.

7 Review cases
==============

The following table gives, for each case of the design review on these
protocols, whether a model shows it.

=========================================  ==========================================
Case                                       Model result
=========================================  ==========================================
Idle polled queues hold every kept slot,   Shown.  With loads at the limit answered
and other queues return empty for good     empty, pipe_kept_limit_empty cannot drain
                                           queue 1.  With the saved ticket
                                           (pipe_polled_queue, pipe_idle_queue) it
                                           drains.  D13 is a further limit.
The cap on waiting stores acts too late    Shown.  pipe_cap_waiting_only deadlocks,
                                           and with every store capped
                                           (pipe_one_queue) the queue drains.
Ticket rows are never initialized          Shown by msg_stale_row and pipe_stale_row.
                                           D6 closes it.
Loads reserve no payload line              Not shown.  Lines, the verdict buffer and
                                           read-lane credits are outside both models.
                                           The message model shows only that dropping
                                           matched data and reading it again loses no
                                           entry and keeps the order.
Resets assert into synchronously reset     Not shown.  Reset timing is outside both
flops                                      models.
A core reset leaves a claimed slot         Shown by msg_lost_store.  The recovery is
unwritten                                  the rule for software (D7), not modelled.
=========================================  ==========================================
