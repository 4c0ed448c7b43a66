.. ============================================================================
.. verification.rst : coverage, four-state check and mutant results
.. ============================================================================

=======================================
Sodalite-RQC verification results
=======================================

1 Testbench
===========

The self-checking testbench (``tb/rqc_tb.sv``) holds rqc_top as ``dut``
beside a CXL.mem host, the network stop with its remote memory, an APB
master and protocol assertions on every port.  Its reference model keeps a
plain ring for each queue and checks every answer and fabric request
against that ring's history.  A run is chosen by ``+test=NAME`` and is a
list of parts that run one after another.  The twelve runs of the design
configuration are run by the sign-off command in two-state simulation, each
ending with ``BENCH PASS`` or ``BENCH FAIL``.

The parts added or extended for the four-state check, the mutants and the
tracker's entry rules are listed in the following table.

=============  ==========  =====================================================
Part           Run         What it checks
=============  ==========  =====================================================
bank_caps      fullring    Four full rings in every bank take five stores each.
                           Every bank holds exactly ``STORE_CAP`` of them, with
                           a head re-read of each of its four queues.  Loads
                           then go to all sixteen rings in each round until
                           every store is written.
dropped_lines  fullring    Stores held on full rings and stores outside the
                           window take turns.  The block must then hold four
                           times ``STORE_CAP`` and four more stores with their
                           lines, four of them beyond the cap of bank 0, whose
                           cap is raised by four.
fairness       order       Two banks stream at full rate on round trips of 8
                           cycles.  A store and a load of each other bank must
                           be answered while the stream goes on.
apb_traffic    apb         A queue of every bank is enabled, used, disabled and
                           then loaded, which must answer with meta 10.
power_up       none        Both resets from an unknown start, for the
                           four-state check of section 3.
store_room     store_room  Loads hold 21 and then 22 entries of bank 1.  A
                           store must take an entry with three free and wait
                           with two free, and must hold an entry once the 22
                           loads have answered.
claim_bound    store_room  Twenty-one idle queues of bank 2 are polled back to
                           back.  The bank must hold 20 kept slots and a saved
                           ticket, a store of a further queue must take an
                           entry beside the polls, and stores to the polled
                           queues must then reach their loads.
polled         polled      The first ``KEPT_LIMIT`` of sixteen polls fill the
                           kept slots.  The other eight must claim at the
                           limit and save their tickets.
reset_apb      reset_apb   Every host operation is answered before
                           ``WINDOW_LO`` is written under APB resets.
saved_ticket   keptslots   Six stores on a full ring hold entries 0 to 5 of
                           bank 0 at a kept-slot limit of 0.  An empty load of
                           queue 220 must save its ticket (``DESC_HI[30]`` set,
                           no kept slot), a store must then fill the ring's
                           last free slot, and two loads sent back to back
                           must take the saved ticket and clear the flag.
deep_entry     keptslots   Twenty stores on a full ring and two loads hold
                           entries 0 to 21 of bank 0.  A load in entry 22 with
                           a retry limit of 2 must read its slot exactly twice.
large_ring     fullring    Twelve stores to a ring of 8192 slots without
                           reserve must be written with no head re-read.
latency        latency     Fails when an uncontended store takes more than 10
                           cycles to its fetch-add, or from the fetch-add
                           response to its slot write.
credit_window  reset_core  A core reset with one credit pulse on every credit
                           input, on the fifth clk edge after the release and
                           then on the seventh.  The first must carry no beat,
                           and the second exactly one on each channel.
lane_share     order       Twenty loads on empty rings of one bank read their
                           slots again and again while the other banks are
                           idle, and the bank must send at least 180 read
                           beats in 300 cycles.  Then eighty loads of all
                           banks flood the atomic and read lanes while the
                           network stop returns one credit in four cycles,
                           and each bank must send a quarter of each lane's
                           beats, less four.
foreign_words  fullring    Stores of bank 0 wait on two full rings while loads
                           of other queues in banks 0 and 1 read slots whose
                           sequence words lie far from those rings' heads.  No
                           store may be written until the rings are drained.
all_lines      polled      Held stores take turns with stores outside the
                           window until 96 are held.  With S2M DRS closed, 32
                           loads then match and wait, which takes all 128
                           lines, and no slot may be read twice.  One more
                           store must wait for a line.
early_reread   latency     In each bank two stores of one queue arrive in
                           consecutive cycles, on a ring with one slot left by
                           its ``TAIL`` and ``HEAD``.  The second fills the
                           ring, so its head re-read must leave within 2
                           cycles of its fetch-add, on fetch-add round trips
                           of 120 cycles.
read_latency   latency     Stores held on a full ring fill bank 0's tracker
                           one entry further at each of 21 steps, and two
                           loads of other queues arrive back to back at each
                           step.  Every first slot read must follow its
                           fetch-add response within 8 cycles, and the two
                           reads must leave in consecutive cycles when the
                           responses did.
last_line      polled      The 24 stores of bank 0's full ring take the first
                           lines after the reset.  Stores of the other banks
                           and 32 loads that wait for S2M DRS hold the rest,
                           which must make 128.  A consumer in another block
                           then frees bank 0's stores one at a time, so each
                           of their lines in turn is the only free one, and at
                           each step a store outside the window must be
                           answered within 16 cycles.
=============  ==========  =====================================================

A check on every run also holds ``s2m_drs_data`` and ``fab_req_wr_data``
to the data of their last beat while their channel is idle (interface
specification, section 4.4).  The checks module counts no credit pulse on
the first five clk edges after rst_n rises, as the block does (section
4.2).  The network stop model takes a gap between request credits
(``credit_gap``) and a stray credit pulse after a reset (``stray_edge``),
and the host model the same stray pulse.

The order run sets its three lane credits and two DRS places before the
reset.  Set after the link has come up, they would have no effect, since
the peers have by then granted their full counts.  The credit check at the
end of a part allows the credits of fab_rsp_rd beats of the last 64 cycles
while claims are left, since a background re-read of a kept slot may just
have been answered.  The loads that free stores waiting on full rings go
to every such ring in each round.  Loads sent to one ring at a time hang
when a store of that ring waits in the top behind another queue's stores
at its bank's cap.

The parts added for the credit rules after rst_n, the first access after
each reset, the ``LIMITS`` reset values and the throughput of stores alone
and loads alone are listed in the following table.  The two parts at the
``LIMITS`` reset values run in the store_room run, one of the twelve runs
of the design configuration, and pass on the release RTL (section 5.3).

===================  ============  ============================================
Part                 Run           What it checks
===================  ============  ============================================
reset_credits        reset_core    rst_n in mid-traffic with the peers' places
                                   set to zero.  Every peer credit wire pulses
                                   at three edges of the reset and at edges 1
                                   and 5 after it, which must be dropped, and
                                   once at edge 8, which must count: one load
                                   and one store are answered, and a second of
                                   each waits until the host returns another
                                   credit.  One store and one load then use
                                   exactly one credit on each request lane,
                                   and each further beat waits for its credit.
                                   Beats on m2s_req, m2s_rwd and both response
                                   lanes during the reset must be ignored.
                                   The block's first credits must come at edge
                                   7 or 8, one per cycle.  A load and a store
                                   leave on the first m2s credits, a response
                                   on each response lane that no entry waits
                                   for arrives on the first response credits
                                   and must be dropped with its credit
                                   returned, and an APB read starts in the
                                   first pclk cycle.
apb_first_cycle      reset_apb     presetn in mid-traffic.  A load and a store
                                   on the host channels and a fetch-add and a
                                   slot read response are held back and all
                                   sent in the first clk cycle after presetn
                                   rises, and an APB read of CTRL starts in
                                   the first pclk cycle.  Every answer and
                                   slot write must follow as the ring model
                                   gives.
limits_polls_first   store_room    ``LIMITS`` as reset, read but never
                                   written.  Twenty idle queues of bank 0 are
                                   polled at once, then 24 stores go to four
                                   full rings of bank 0, and loads of those
                                   rings, queues of the same bank, must drain
                                   them before the watchdog.
limits_stores_first  store_room    As limits_polls_first, with the stores
                                   before the polls.  Every poll must be
                                   answered empty within 4,000 cycles.
roundtrips           roundtrips    The equal mix, with a store and a load
                                   offered every two cycles and each empty
                                   load offered again, at round trips of
                                   15 + 80, 48 + 47 and 80 + 15 cycles over
                                   windows of 4,000 cycles.  It prints
                                   ``FIGURE throughput_rt95_gbps`` at
                                   48 + 47 and
                                   ``FIGURE throughput_rt95_worst_gbps``,
                                   the least of the three.  Stores alone
                                   and loads alone at 48 + 47 cycles print
                                   ``FIGURE store_only_rt95_gbps`` and
                                   ``FIGURE load_only_rt95_gbps``, the
                                   loads over 10,000 cycles.
===================  ============  ============================================

Each new check was seen to fail once on a bad input, in a build of the
testbench made for that and not committed.  With the counted pulse at edge
5 instead of 8, reset_credits failed because the first load got no
answer.  With a second pulse at edge 9 it failed because the second load
was answered.  With the held host beats released one clk cycle late,
apb_first_cycle failed its first-cycle check.

The parts for a load that waits for a tracker entry, a saved ticket across
a ``QCMD`` write, the idle output beside a kept slot, a head re-read
beside polled loads and the turns of the banks on the fetch-add lane are
listed in the following table.  They draw their
bank, queues, round trips, retry limits and tickets from ``+seed``.

=============  ==========  =====================================================
Part           Run         What it checks
=============  ==========  =====================================================
entry_wait     fullring    Stores of a full ring whose consumer in another
                           block has stopped hold ``STORE_CAP`` entries of one
                           bank, and six more wait in the top.  Loads of
                           thirteen idle queues then arrive back to back on
                           read round trips of 10 to 20 cycles.  The two that
                           claim with two or fewer entries free must save their
                           tickets, so the thirteenth gets an entry and is
                           answered, and the full ring's head must be re-read
                           while it waits.  Once the consumer resumes, all 24
                           stores must be written and every m2s_rwd credit
                           must return.
saved_rewrite  keptslots   An empty load at a kept-slot limit of 0 saves its
                           ticket.  The queue is disabled and written with
                           ``QCMD``, once with the ring's remote tail and head
                           and once with the values that a ``QCMD`` read
                           returned.  The flag must still read 1, and three
                           loads must return the entries of the saved ticket
                           and the next two in order.
kept_idle      keptslots   An empty load leaves a kept slot, and nothing else
                           is sent.  ``sb_idle`` must stay high in every cycle
                           of 2,000 and ``STATUS.idle`` must read 1 in eight
                           reads, while the slot is read in the background.
                           A load then takes the slot's entry.
reread_polled  polled      Loads of sixteen empty rings of bank 0, with a retry
                           limit of 63, ``KEPT_LIMIT`` at 16 and ``STORE_CAP``
                           at 4, keep the bank's slot reads ready on read round
                           trips of 10 cycles.  A store of the same bank waits
                           on a full ring whose consumer in another block has
                           stopped.  Once the consumer drains the ring, the
                           store must be written within 300 cycles while the
                           loads go on.  The part prints the ring's head
                           re-reads.
atom_turns     order       Stores of eight queues, two per bank, wait while the
                           network stop returns a fab_req_atom credit only
                           every fourth cycle.  In every four consecutive
                           beats of the lane each bank must send at least one.
=============  ==========  =====================================================

2 Coverage
==========

2.1 Figures
-----------

Line and branch coverage are measured by the sign-off command over all
runs together.  The partitions' own configurations count only their first
instance (``dut.u_bank0`` and ``dut.u_linedata``).  The limit is 90% of
lines and of branches.  The figures of the closing sign-off runs (run
records *Closure: sign-off runs of both revisions* and *Closing sign-off
from a clean checkout*) are given in the following table.  The second
revision's configurations run the same RTL and testbench and gave the same
figures.

============  ====================  ====================
Level         Lines                 Branches
============  ====================  ====================
rqc_top       99.3% (1220 of 1229)  98.5% (528 of 536)
rqc_bank      99.9% (761 of 762)    99.5% (363 of 365)
rqc_linedata  100% (129 of 129)     100% (40 of 40)
============  ====================  ====================

2.2 Code not reached
--------------------

The points that no run reaches are listed in the following table with the
reason.  Every level passes without exclusions.

==============================  ================================================
Place                           Reason
==============================  ================================================
rqc_bank_entry.sv, dropped      A park result of dropped, given when no line is
park result                     free in the way that is not being read.  The
                                all_lines part takes all 128 lines with
                                exactly 128 holders, so no park finds them
                                all held.
rqc_bank.sv, save_fail          A saved-ticket write picked in one cycle and
                                refused in the next, because a load of the same
                                queue claimed a ticket in between.  No run lines
                                the two up.
rqc_reg_unit.sv, request drop   The request falls in the one clk cycle after
in ST_EXEC                      the register unit took it.  The request is a
                                pclk flop and stays up for at least 8 clk
                                cycles, so the specified clocks never reach it.
rqc_reg_unit.sv, request drop   The request falls, through presetn, while a
in ST_BANK                      bank register access waits for the bank's
                                answer.  No run times an APB reset into that
                                wait.
rqc_reg_unit.sv, saturation of  OVERRUN_COUNT and DECODE_ERROR_COUNT saturate
both counters                   after 65535 events, which no short run makes.
==============================  ================================================

3 Four-state check
==================

3.1 Method
----------

The two-state runs start from random register values, so they cannot show
a register that is never reset.  The four-state check simulates rqc_top in
four states from power-up, with every register and SRAM word unknown.  It
runs the testbench part ``power_up`` under a monitor
(``tb/xcheck/rqc_xcheck.sv``, top module ``rqc_xcheck``).

The part runs the clocks from time zero with idle inputs.  It asserts rst_n
for exactly 32 clk cycles and presetn for exactly 4 pclk cycles together,
which are their minimum lengths, and releases them.  It then waits for the
credits, idles for 300 cycles and reads every global register.  A store and
a load to one queue, a load that returns empty, a load to a disabled queue
with its interrupt, and an interrupt clear follow, before a last idle of 300
cycles.  The testbench's own checks run as in every other run.

The monitor samples the outputs on the falling edge of their clock, so a
fault is reported before the testbench takes the value.  The control
outputs in the following table must be 0 or 1 at every sample, from the
sixth rising clk edge of rst_n or the fourth pclk edge of presetn to the
end of the run.  Data buses are judged only with their valid.

====================  =====  ==================================================
Output                Clock  Rule
====================  =====  ==================================================
m2s_req_crd,          clk    known at every sample
m2s_rwd_crd
s2m_ndr_valid,        clk    known at every sample, and header known while
s2m_drs_valid                valid (s2m_drs_meta and s2m_drs_data included)
fab_req_atom_valid,   clk    known at every sample, and tag, address, slot
fab_req_rd_valid,            flag, sequence word and data known while valid
fab_req_wr_valid
fab_rsp_atom_crd,     clk    known at every sample
fab_rsp_rd_crd
sb_irq, sb_idle       clk    known at every sample
scan_out[7:0]         clk    known at every sample
apb_pready,           pclk   known at every sample, and apb_prdata known
apb_pslverr                  while PREADY ends a read
====================  =====  ==================================================

A run passes only if it also shows that it tested something.  At least one
control output must be unknown before the reset, which shows that the start
was unknown.  At least 500 clk edges must follow the release of rst_n,
every channel of the table must carry a beat, and the testbench must end
with ``BENCH PASS``.

3.2 Running it
--------------

``make xcheck`` runs the check, and ``make xcheck-selftest`` runs it on the
design and on every case in ``tests/cases/xcheck/``.  A case names one RTL
file, a line to take out of a copy of it made in the build folder at run
time, and the output that its failure must name.  The self-test fails when
the design fails, when a case passes, or when a case fails without naming
that output.  The simulator command is set in the tools folder, and
``scripts/xcheck.py`` runs it.

3.3 Results
-----------

The results on the release RTL and the final testbench are given in the
following table.  The design row comes from ``make xcheck`` on the
release RTL, and the ``make signoff`` of the clean checkout passed the
check as well (run record *Closing sign-off from a clean checkout*).  The
case's verdict comes from the self test, which CI runs and which passed
in the CI run of commit a4651cf, and its figure was read at commit
58a5306.

=============================  =======  ======================================
Input                          Verdict  Figures
=============================  =======  ======================================
design                         pass     41 unknown samples in the 4 clk edges
                                        before the reset, 3397 clk edges after
                                        its release, 399 pclk edges, 1 NDR,
                                        4 DRS, 3 fetch-add, 6 read and 1 write
                                        beats, 21 APB reads
case fifo_count_reset (count   fail     sb_idle unknown 10 clk edges after the
of the bank's request queue             release of rst_n
without its reset)
=============================  =======  ======================================

4 Mutants
=========

4.1 Figures
-----------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught.  The draws of release
1.2's closing sign-off runs (run record *Equal-mix throughput and the
issue-stage mend*) are given in the following table.  The second revision
lays out the same RTL, so its configurations drew the same mutants and
gave the same figures.

=============  ============  ============  =====
Level          All modules   Control       Bar
=============  ============  ============  =====
rqc_bank       27 of 30      16 of 20      met
rqc_linedata   27 of 30      19 of 20      met
rqc_top        26 of 30      19 of 20      met
=============  ============  ============  =====

The draws follow the RTL, so release 1.2's bank and top drew mutants in
the new issue-stage logic.  The following survive and have no test that
catches them yet: the bank's mutant 21 (the lowest level's turn loses its
bit for row updates), control mutants 104 (a fast write counts as an
issue of the lowest level) and 107 (the saved-ticket flag's bypass takes
the wrong cycle), and the top's control mutant 93 (bank 3's pending flag
of the lowest level is inverted, and the parts of the issue stage run on
one bank at their default draw).  The top's draw caught its mutants 22
and 27 (the banks' turns on the fetch-add lane) only once the part
atom_turns was added.

The sign-off command set aside, without proof, the top's control mutant
90 and the line-data partition's mutants 1 and 24, as ones that change
only a RAM's idle pins, unused reads, word order or scan mode, and drew
others in their place.

Several mutants that earlier draws of the top left alive are caught in
the closing draw, most of them by parts of section 1 that were written
for them.  The following table gives the run that caught each.

=====  ===========  ===============================================  ==========
No.    Draw         Change                                           Run
=====  ===========  ===============================================  ==========
1      all          Entry 21 of bank 1 does not mark a head re-read  apb
                    sent after its allocation as in flight.
4      all          A credit register of the top's fabric request    reset_core
                    lanes loses its reset.
6      all          Way 0 never takes back a line freed without a    polled
                    read.
12     all          The read lane's credit counter never counts up.  reset_core
14     all          Entry 15 of bank 0 is picked for a slot read     latency
                    while it is busy.
18     all          Way 1 counts as full when line 7 is its only     polled
                    free line.
19     all          Bank 1's read-lane places in the top return      order
                    fewer initial credits.
27     all          The atomic lane always prefers the upper bank    order
                    pair.
93     control      Bank 0 ignores its store cap.                    apb
100    control      Bank 3 never disables a queue.                   apb
102    control      The read lane always prefers the upper bank      order
                    pair.
=====  ===========  ===============================================  ==========

4.2 Survivors
-------------

The mutants of the top's draw over all modules that no run catches are
listed in the following table.  Numbers are those of the sign-off
command's mutant list, and release 1.2's draw left the same four.

=====  ==========================================  ===========================
No.    Change                                      Reason
=====  ==========================================  ===========================
2      Bit 0 of the line field of a held-store     Equivalent (section 4.4).
       answer is inverted.
5      The age bit of entries 5 and 23 of bank 0   Not reached.  Entry 23 is
       always calls entry 23 older.                taken only with two entries
                                                   free, when a load claims
                                                   only for a queue without a
                                                   ticket, so it never holds a
                                                   younger load of the queue
                                                   of entry 5.  Across queues
                                                   the age only orders lane
                                                   requests, which no port
                                                   rule fixes.
20     The APB unit takes the request fields       Equivalent under APB3
       again in every cycle of a transfer.         (section 4.4).
29     Way 0's high SRAM is written in every       Equivalent (section 4.4).
       cycle in which way 0 is read.
=====  ==========================================  ===========================

4.3 Partition draws
-------------------

The bank's and the line-data partition's configurations draw their
mutants in the partition's RTL and judge each with the whole testbench,
with the mutant placed in ``dut.u_bank0`` or ``dut.u_linedata`` only.  They
need the same 26 of 30 and 14 of 20, and section 4.1 gives their figures.
The testbench takes rings of up to 8192 slots, which large_ring needs.

In the bank's draw the keptslots run catches mutants 0 (entry 6 drops its
kept-slot limit mark a cycle after its allocation, so an empty load there
keeps a kept slot instead of saving its ticket) and 27 (the saved-ticket
flag of queue index 55 is never cleared), and the control mutants 90 (bit
0 of entry 22's retry count is inverted, so the load there reads its slot
too often) and 100 (no ticket is ever saved).  The fullring run catches
mutant 28 (bit 13 of the ring space is lost in the full check, so a ring
of 8192 slots without reserve always looks full).  The latency run catches
mutant 7 (the ticket loop loses its bypass of the tail, section 4.5) and
the control mutant 108 (a store's slot write no longer follows its
fetch-add response at once).

In the line-data partition's draw the workload run catches mutant 3 (the
slot-write data register also loads with line reads for S2M DRS) and the
control mutant 106 (the S2M DRS data register also loads with reads for
slot writes).  The polled run, which holds all_lines, catches mutant 15
(line 31 of way 1 is lost once freed without a read) and the control
mutant 95 (a line write starts with no writable way and overwrites a held
line).

The survivors of both partition draws are listed in the following table,
where level "line" stands for the line-data partition.

=====  =======  ===============================  ==============================
No.    Level    Change                           Reason
=====  =======  ===============================  ==============================
14     bank     Head re-reads always go ahead    Timing only.  Background reads
                of background reads of kept      of kept slots are then sent
                slots.                           later while stores wait on
                                                 full rings.  The
                                                 specification fixes no share
                                                 of the read lane between the
                                                 two, and no part measures one.
17     bank     Entry 17 never keeps a head      Timing only, and not reached.
                re-read that could not leave     Such a re-read waits for a
                with its fetch-add.              free re-read place or a read
                                                 credit, and with the mutant
                                                 entry 17 sends it only after
                                                 the fetch-add response.
                                                 early_reread keeps the bank's
                                                 other re-reads and the read
                                                 lane free, so its re-reads
                                                 leave with the fetch-add.
20     bank     Every op in the loop stage       Timing only.  The answer,
                counts against the answer,       fetch-add and entry room
                fetch-add and entry room.        checks become stricter by one
                                                 for a cycle, so a store or
                                                 load may issue a cycle later.
                                                 No rule fixes that cycle.
26     bank     A store that takes entry 0 at    Equivalent (section 4.4).
                the kept-slot limit gets the
                at-limit mark.
92     bank     A re-read slot is never found    Not caught.  Re-reads of a
                for its queue.                   queue are no longer held back
                                                 by a busy slot, and a head
                                                 that a re-read brings back is
                                                 not used.  The stores of every
                                                 part were still written, and
                                                 no part saw two re-reads of a
                                                 queue in flight or closer
                                                 than ``LIMITS.GAP``.
99     bank     A held data answer of any queue  Timing only.  A load that
                stops a load from answering      could answer at once waits
                at once.                         for the held answers first.
103    bank     A re-read slot's gap count       Invisible.  An idle slot's
                resets to 16.                    count is never read, and a
                                                 claim loads the gap.
107    bank     The saved-flag bypass of the     Not caught.  It matters only
                loop stage is inverted.          for two ops of a queue with a
                                                 saved ticket in consecutive
                                                 loop cycles.  The back-to-back
                                                 loads of saved_ticket did not
                                                 show it, and the cause was
                                                 not traced.
23     line     Way 1's free count goes up       Timing only.  The counts only
                every cycle.                     choose between two writable
                                                 ways.  A scratch run of
                                                 all_lines with the change
                                                 made by hand passed.
25     line     Bit 4 of way 1's free count is   Timing only, as for 23.
                lost.
26     line     Bit 1 of way 0's free count is   Timing only, as for 23.
                lost.
103    line     Place 7 of the verdict buffer    Not reached (section 4.4).
                loads in every cycle in which
                it is the tail.
=====  =======  ===============================  ==============================

4.4 Mutants without a port effect
---------------------------------

The survivors called equivalent above change no port in any run that the
specification allows, for the following reasons.  They stay counted as
misses.

Mutant 2 (top) sets bit 0 of the line field in the bank's answer for a
held store.  The answer kinds of the bank (partition interfaces, section
3.7) carry a line only with kinds 1 and 2, a dropped store whose line is
freed and a data answer whose line is read.  The top uses the field only
for those kinds, so the held-store answer's line reaches no port.

Mutant 20 (top) makes the APB unit load PWRITE, PADDR and PWDATA in every
cycle of a transfer instead of once at its start.  APB3 holds all three
from the setup phase until PREADY, and the testbench's checks fail a
master that changes them, so the same values are loaded again.  It would
show only with a master that breaks APB3.

Mutant 29 (top) writes way 0's high SRAM in every cycle in which way 0 is
read.  The SRAM has one port, so the row written is the row read, and a
single-port SRAM returns the row's old contents during a write (partition
interfaces, section 2), so the read data is unchanged.  Every line read
frees its line (section 4.5 there), and a free line is written by its
next store or park before it is read again, so the data left in the row
is never read.

Mutant 26 (bank) sets the at-limit mark of tracker entry 0 from the
kept-slot limit state alone, so a store that takes entry 0 while loads
claim as at the limit also gets the mark.  The mark is read only for a
kept slot, where it stops the background reads of the slot and lets its
ticket be saved.  A store's entry never turns into a kept slot, and every
allocation of the entry writes the mark again, so the mark that a store
leaves is never read.  The sign-off command's proof of this mutant in the
release draw ended undecided, with no output changed in 4 frames when the
prover reached its conflict limit, so the mutant was kept as a survivor.

Mutant 103 (line data) loads place 7 of the verdict buffer in every cycle
in which it is the tail.  A tail place is empty until its push, which
then loads the right beat, so the extra loads change nothing while the
buffer has room.  They would overwrite the oldest beat only with all
eight places full and place 7 at both ends.  Each beat's verdict follows
3 cycles after it and the top acts on it at once (partition interfaces,
sections 3.6 and 4.4), so no run fills the buffer.  It is therefore not
reached rather than equivalent, and the control draw passes without it.

4.5 Draws of the release runs
-----------------------------

The entry-rule change after the freeze changed the RTL of the bank, and
with it the bank's draw and the top's.  In the sign-off runs of release
1.0 (run record *Release 1.0: sign-off runs of both revisions*) the bank
caught 25 of its 30 mutants over all modules and the top 24, short of the
26 needed, while both control draws and the line-data partition's draws
met their bars.

The bank's survivors in these draws were mutants 7 (the ticket loop's
hit_write stuck at 0 in the logic of cur_tail), 14 (low_turn stuck at 1),
17 (entry 0's reset used in entry 17's reread_early), 20 (an answer counted
as an op of the loop stage in s2_op) and 26 (load_fresh stuck at 1 in the
allocation's at-limit flag).  The top's were mutants 2, 5, 14 (entry 15 of
bank 0 is picked for a slot read while it is busy), 18, 20 and 29.

The parts early_reread, read_latency and last_line (section 1) test three
rules that were added to the interface specification for these survivors.
A store whose ticket the bank's own tail copy shows full sends its head
re-read with its fetch-add (section 5.1 there), a load's first slot read
follows its fetch-add response within 8 cycles (section 5.2), and a store
outside the window is answered within 16 cycles while a line is free
(section 5.3).  Against these bounds of 2, 8 and 16 cycles the block was
seen at 0, 8 and 4 cycles in simulation.  Both draws were run again on the
testbench of commit a2c364a with ``signoff run
signoff/rqc_bank.toml --only design,bench,mutants -j 2`` and ``signoff run
signoff/rqc_top.toml -D views=abstract --only design,bench,mutants -j 2``.
The RTL is the release's, so the same mutants were drawn.  The figures
are given in the following table.

=============  =======  ========================  =======================
Configuration  Draw     Before (commit fb54b00)   After (commit a2c364a)
=============  =======  ========================  =======================
rqc_bank       all      25 of 30                  26 of 30, met
rqc_bank       control  16 of 20                  16 of 20, met
rqc_top        all      24 of 30                  26 of 30, met
rqc_top        control  20 of 20                  20 of 20, met
=============  =======  ========================  =======================

early_reread catches the bank's mutant 7 in the latency run.  Without the
bypass the second store reads the tail from before the first store, so it
predicts a free slot and sends no head re-read with its fetch-add.  In the
mutant's run no head re-read had left 42 cycles after the fetch-add, where
the design sends it in the same cycle.  read_latency catches the top's
mutant 14 in the latency run.  With 15 stores held the loads take the next
free entries, 15 and 16 of bank 0, and the second load's slot read left 26
cycles after its fetch-add response instead of 8.  last_line catches the
top's mutant 18 in the polled run.  At step 15 the freed line is line 7 of
way 1 while way 0 is full, and the store outside the window got no answer
in 400 cycles.  The design answered it in 4 cycles at every step.

The survivors that remain are those of sections 4.2 and 4.3.  The closing
sign-off runs drew the figures of section 4.1 at every level of both
revisions.

In the top's release run (run record *Closing sign-off from a clean
checkout*) the twelve runs took 42 s in all, above the 40 s at which the
sign-off command warns that gate-level and mutant runs slow down.  The
parts early_reread, read_latency and last_line lengthen the latency run
from 7 to 21 us of simulated time and the polled run from 37 to 60 us.

5 Findings
==========

5.1 Entry rules
---------------

A store never takes one of the last two free entries, and loads claim as
at the kept-slot limit while two or fewer entries are free or while loads
and kept slots hold ``TRACKER_DEPTH - 4`` entries (interface
specification, sections 5.1 and 5.2).  store_room checks the store room in
``BSTATUS`` on both sides of the rule.  With 21 loads in flight on round
trips of 500 cycles the store takes an entry, with 22 it waits, and once
those loads have answered it holds the only entry in use.

Without the claim bound, loads of idle queues can hold 21 or 22 entries
with claims that no store has reached.  Every store of the bank then waits
for an entry and nothing frees one.  The bank pipeline model shows this
(run pipe_store_room_only), and the RTL frozen at 4659f3e has the same
fault at 22 claims.  claim_bound is the testbench's form of test T16 of
the protocol models.  It keeps the reset value of ``KEPT_LIMIT`` (8)
rather than the model's 24, which changes nothing here because every poll
claims before the first one times out, so only the claim bound stops them.
The 21st poll claims at the bound and saves its ticket, and the store that
follows takes the 22nd entry with three free.

5.2 Parts mended
----------------

Three parts failed after the change for reasons of the testbench.

polled expected exactly ``KEPT_LIMIT`` kept slots after sixteen polls sent
together, which held only while the limit was 16.  Every poll claims
before the first one times out, so all sixteen became kept slots at the
new reset value of 8.  The polls now go out in two groups.  The first
``KEPT_LIMIT`` claim below the limit and fill the kept slots, and the
other eight claim one ticket each at the limit and save it.  The check
reads exactly ``KEPT_LIMIT`` kept slots after each group and the
saved-ticket flag on each side of the limit.

bank_caps drained the rings of a bank one at a time.  Stores wait in the
top in arrival order, so the fifth store of the first ring waited at the
cap behind the fourth store of the last, which needs a store cap of 13.
With the reset value of 12 the part hung.  The part now leaves the drain
to the end of the test, which sends loads to every ring in each round.
The check of exactly ``STORE_CAP`` stores in every bank is unchanged.

reset_apb moved ``WINDOW_LO`` while the host model could still hold stores
that waited for m2s_rwd credits.  A store that reaches the port after the
write is dropped as outside the window (interface specification, section
4.3), but the testbench decoded it with the old window and counted it as
enqueued.  The specification does not fix the cycle in which a register
write takes effect within its APB access, so the part now waits for every
host operation to be answered before the first write.  At a store room of
``DEPTH - 4`` the race dropped two stores (tags 10fc and 10fd) and hung
the run, and with the change the run passes on a copy of the RTL with that
room check.  At ``DEPTH - 3`` the run passed before the change as well.

5.3 Runs
--------

The results of the bench runs are given in the following table.  They
were made at commit 995ef67 with ``signoff run signoff/rqc_top.toml -D
views=abstract --only design,bench`` and ``partitions`` set to the folder
of the partitions' builds.  The partitions' configurations were not run.

============  ==========================  ==================================
Run           Before (commit dc77979)     After (commit 995ef67)
============  ==========================  ==================================
store_room    fail, store admitted with   pass, with claim_bound
              three free
fullring      fail, watchdog in           pass
              bank_caps at cycle 44090
polled        fail, 16 kept slots         pass
              against 8
reset_apb     pass                        pass
other eight   pass                        pass
============  ==========================  ==================================

Every run of the top's configuration passes on the release RTL in the
closing sign-off runs (run record *Closing sign-off from a clean
checkout*).

Each changed check was also run on a copy of the RTL, made in the build
folder, with one entry rule broken.  The outcomes are given in the
following table.

==================================  ============  ===========================
Fault in the copy                   Run or part   Outcome
==================================  ============  ===========================
store room at ``DEPTH - 4``         store_room    fail, store refused with
                                                  three free
store room at ``DEPTH - 4``         reset_apb     pass
no claim bound                      claim_bound   fail, 21 kept slots
                                                  against 20
no kept-slot limit                  polled        fail, 16 kept slots
                                                  against 8
no kept-slot limit                  claim_bound   pass, as expected
==================================  ============  ===========================

The wait of store_room with two entries free was not run on a faulty copy,
since a store room of ``DEPTH - 2`` would need a build of its own.

The figures that release 1.2's closing sign-off runs recorded are given
in the following table (run record *Equal-mix throughput and the
issue-stage mend*).  throughput_rt95_gbps and throughput_rt95_worst_gbps
are the equal mix of section 5.1 of the specification, and both miss the
top's goals of 54 GB/s.

================================  ========
Figure                            Value
================================  ========
throughput_rt95_gbps              52.90
throughput_rt95_worst_gbps        46.19
store_only_rt95_gbps              44.24
load_only_rt95_gbps               36.46
throughput_gbps                   39.78
throughput_fa100_gbps             33.28
load_only_gbps                    23.62
polled_throughput_gbps            35.89
store_to_fadd_cycles              8
fadd_to_write_cycles              9
reread_rate                       0
fullring_reread_rate              0
================================  ========

Stores alone stop at the store cap, whose reset value of 12 admits 12 of
the 15 entries that such a stream holds per bank.  Loads alone meet the
claim bound of 20 entries and the 11-cycle credit loop of fab_rsp_rd.  The
run record *Throughput of stores alone and loads alone* gives both causes.
Neither is a goal of the specification.

The credit rules after rst_n in the interface specification (section 4.2)
follow what the block was seen to do at its ports, with the release 0.6 of
a half period after a clk edge.  A credit at edges 1 to 5 after the
release was dropped and one at edge 6 or later was counted, on all five
peer credit links, and the block's own first credit on m2s_req, m2s_rwd,
fab_rsp_atom and fab_rsp_rd came at edge 7.  The rules add one edge for a
metastable first synchronizer flop, which the simulation cannot show, so
the block counts credits from edge 6 or 7 and a peer may return its first
credit at edge 7 or later.  The credit_window part tests both ends with a
pulse at edge 5, which must be dropped, and one at edge 7, which must
count.  Edge 6 is left open, because in silicon the synchronizer may take
the release one edge later.  reset_credits returns a credit at edge 8,
which must count.  The other parts' peers return their first credit only
after the block's first credit on the same interface, which meets the
rule.

The parts limits_polls_first and limits_stores_first pass on the release
RTL, whose ``LIMITS`` reset to a store cap of 12 and a kept-slot limit of
8 at a depth of 24.  Both failed at commit 1f72371, with ``KEPT_LIMIT`` 16
and ``STORE_CAP`` 16.  In limits_polls_first the twenty polls made 20 kept
slots, since all claimed before the first ended empty.  The 24 stores then
took 2 of the 4 free entries, where section 5.1 of the interface
specification allows one, and BSTATUS read ``0x00021416``.  The four
consumer loads never got an entry, and the watchdog ended the part at
cycle 20,340 with 4 loads and 8 stores unanswered.  In limits_stores_first
the stores held 16 entries, the polls then made 8 kept slots and took all
24 entries (BSTATUS ``0x00100818``), and 12 of the 20 polls were never
answered, although section 5.2 lets a load of a queue with no ticket claim
with two or fewer entries free and save its ticket.  Both parts read
``LIMITS`` and size their traffic from it, so they need no change when the
reset values change.
