.. ============================================================================
.. design_review.rst : review findings, fixes and covering runs
.. ============================================================================

==========================
Sodalite-RQC design review
==========================

1 First review
==============

The architecture was checked against the requirements before any RTL, by
working concrete cases through its budgets, floorplan, clocking and queue
protocol.  Each finding below states the failing case and the fix that the
design takes.  The following table gives the severity of each finding and
the testbench run or layout run that covers it.  Testbench runs are named by
their plusargs, as in section 8.1 of the specification.

=====  ====================================================  ========  ==========================================
ID     Finding                                               Severity  Covered by
=====  ====================================================  ========  ==========================================
DR-1   Kept slots pin tracker entries                        serious   test=polled
DR-2   Stores on a full ring take its consumer's entry       serious   test=fullring
DR-3   The full check counts claimed, unread slots as free   serious   test=keptslots, message model
DR-4   Unsigned ticket differences wrap                      serious   test=order
DR-5   A core reset alone breaks credits and fabric tags     serious   test=reset_core
DR-6   Entries and lines sized for one traffic mix only      serious   test=workload, test=roundtrips
DR-7   One access lane leaves no room for re-reads           serious   test=workload
DR-8   The spine cannot carry four banks' fabric buses       serious   global route of the first floorplan
DR-9   DRS header and data released by different units       serious   test=order
DR-10  A fabric tag is reused while its read is in flight    serious   test=keptslots
DR-11  The south pins do not fit under rqc_linedata          moderate  floorplan check in CI
DR-12  SRAM hold at FF is missing from the budget            moderate  FF hold after the clock tree
DR-13  A load misses a kept slot made in the same cycle      moderate  test=keptslots, pipeline model
DR-14  A sequence word equal to the ticket matches zeros     moderate  test=polled
DR-15  Utilization target and sizing basis undefined         moderate  utilization script on the placed
                                                                       partitions
=====  ====================================================  ========  ==========================================

**DR-1.**  Loads to 40 empty queues of one bank each pass the retry limit
and leave a kept slot, so every entry is held.  Stores then find no entry,
M2S RwD stops, and every bank stops with it.  Kept slots now have a cap of
their own (``KEPT_LIMIT``), are re-read in the background and parked on a
match, and a load that needs a new ticket at the cap returns empty at once,
as amended by R2-1.

**DR-2.**  With a ring of 8 and its consumer in the same bank, 48 stores to
the queue leave 40 waiting in the tracker, the consumer's load finds no
entry, and the block deadlocks.  The waiting stores also re-read the head
every other cycle.  Stores holding entries are capped (all of them since
R2-2), and each queue has at most one head re-read in flight, at the lowest
priority and at least ``LIMITS.GAP`` cycles apart.

**DR-3.**  On a ring of 4, a load claims ticket 0 and keeps it, and stores
take tickets 0 to 4.  Ticket 4 passes the full check (4 - 1 < 4) and
overwrites slot 0 before ticket 0 is read, so that entry is lost and the
queue stalls.  The full check now subtracts a reserve, each queue has a
claim limit, kept slots are re-read in the background, and a word a lap
ahead returns empty and raises ``OVERRUN``.  Software keeps the reserve at
least the sum of the claim limits (interface specification, section 5.4).

**DR-4.**  On a fresh queue a load claims ticket 0, so the head is 1, and
a store then gets ticket 0.  Unsigned, 0 - 1 shows the ring full for good.
Ticket differences are now signed 32-bit numbers and ring sizes powers of
two.

**DR-5.**  The atomic response buffer holds 8, and the engine still holds 3
unused credits when rst_n is asserted.  After the reset the block returns 8
more, the engine holds 11, and the buffer overflows.  Late responses to
requests from before the reset also land on reallocated entries.  rst_n
now resets the channels, the peers hold their credits at zero while it is
asserted, and the transport engine delivers no response to a request from
before it.

**DR-6.**  At *fa* = 130 and *slot* = 29 the mean entry lifetime was 164.5
cycles (41 entries).  Stores alone at *fa* = 130 needed 150 lines, and loads
alone at a round trip of 159 cycles needed 45 entries.  The cycles inside
the block are trimmed to about 12, and the specification states the
envelope of the target and the load-only rate (sections 5.1 and 5.2).

**DR-7.**  With one access lane, slot writes and slot reads load it fully
at one operation per cycle, so a re-read for one load in five caps the
block at 0.91 operations per cycle.  The fabric request now has atomic,
read and write lanes, and the response has atomic and read lanes.

**DR-8.**  At 208 wires per bank, the spine past u_bank2 carried 683 wires
against about 561 usable tracks.  Requests are now merged per lane for each
pair of banks, each response lane is one broadcast bus, the host-side buses
travel on common buses or in the south strip, and every cut stays within 70% of
the adjusted tracks (specification, section 6.3).  The first global route
of the top found about 600 logical nets across the cut under u_bank1, and
the spine and strip alone could not carry them.  The partitions now leave
M6 to the top in bands beside the spine, and the worst cut in the spine of
the base's final layout uses 67.1% of its M4 tracks (record *Closing
sign-off from a clean checkout*).  The second revision's worst cut uses
72.9% of its M2 tracks and is listed as open.

**DR-9.**  Load L1 of a queue mismatches while L2 matches.  rqc_linedata
sent L2's data at once while the bank held L2's header behind L1, so header
and data parted.  Holding the data instead fills the verdict buffer and
stops the read lane.  One DRS arbiter in the top now grants each response
after the bank's order check and sends the grant to header and data with
equal stage counts, and matched data that cannot go at once is parked.

**DR-10.**  A load with a read in flight turns into a kept slot, and a new
load sends a read from the same entry.  Two reads with one tag are then in
flight, the stale one can match another queue's ticket, and the host gets
the wrong data.  An entry is not reused while any of its requests is in
flight, and a response for an entry that no longer waits is dropped.

**DR-11.**  About 2,360 pins lie between the first m2s_rwd data pin and
the last fabric data pin, and at two M5 tracks each they need 227 um, more
than a 200 um partition.  rqc_linedata is now at least 230 um wide, and the pins
alternate M5 and M3 (specification, section 6.2).

**DR-12.**  The SRAMs' typical view asks 50 ps of hold on every input.
With derate and uncertainty 63 ps are needed at FF, against about 43 ps
from a flop, so every SRAM input needs hold buffers.  The buffers are
counted in the sizes and areas, with room beside the SRAM pin edges, and
early SRAM clocks are the fallback (specification, section 5.5).  After
the tree, on the final layouts of release 1.0, hold at FF at every SRAM
input is met with 19.5 ps to spare in the bank and 24.1 ps in rqc_linedata
(20.5 ps and 27.6 ps in the second revision), as ``make layout-checks``
reads them at commit 7bb81d6 (record *Hand-off files in a plain timing
session*).

**DR-13.**  Load L1 turns into a kept slot in the cycle in which load L5 of
the same queue allocates.  L5 takes a fresh ticket, and the host sees entry
6 before entry 5.  The same-cycle conversion is bypassed into allocation,
and the pipeline model includes it.

**DR-14.**  On a new ring that software has zeroed, the first load's ticket
0 matches word 0 and returns 64 zero bytes.  A slot write now carries
*T* + 1 and a load expects *H* + 1, and the interface specification
(section 2) states the initial contents of a ring.

**DR-15.**  The sign-off command's utilisation_pct counts the macros, so
rqc_linedata would read about 70% at its first cut against the 44% target.
Partitions sized from synthesis also grow 8 to 24% through routing.
Utilization is now the standard-cell area over the core less the macros,
measured by the project's own script, and the partitions are sized from
placed area with growth and hold buffers (specification, sections 2.2 and
6.5).  The final layouts read 50.8% (bank) and 43.0% (rqc_linedata).

2 Second review
===============

The fixes above changed the architecture, so the result was checked again
in the same way.  The following table lists the findings of that check.

=====  ====================================================  ========  ==========================================
ID     Finding                                               Severity  Covered by
=====  ====================================================  ========  ==========================================
R2-1   Idle polled queues use up every kept slot             serious   test=polled
R2-2   The cap on waiting stores acts too late               serious   test=fullring
R2-3   Ticket rows are never initialized                     serious   test=apb, netlist runs from random
                                                                       start states
R2-4   Loads reserve no payload line                         serious   test=fullring
R2-5   Resets assert mid-cycle into synchronous flops        serious   test=reset_apb, sign-off timing and
                                                                       crossing checks
R2-6   A core reset leaves a claimed slot unwritten          serious   test=reset_core
=====  ====================================================  ========  ==========================================

**R2-1.**  With a kept-slot limit of 16, one empty poll on each of 16 idle
queues leaves 16 kept slots that nothing takes back.  A 17th queue whose
ring holds entries then needs a new ticket at the limit and returns empty
with no fetch-add, on every load, so its data is never delivered.  At the
limit a queue with no kept slot or saved ticket may now still claim one
ticket.  If that load ends empty, its ticket is saved in the queue's ticket
row under a per-queue flag and the entry is freed (interface specification,
section 5.2).

**R2-2.**  A ring of 64 with a reserve of 8 shows tail = head = 0 in the
bank's row, while producers elsewhere have moved the remote tail to 56.
Forty stores arrive back to back, their predicted tickets 0 to 39 look not
full, and all take entries and fetch-adds.  Tickets 56 to 95 return full
and cannot be given back, so the ring's consumer in the same bank finds no
entry and the bank hangs.  All stores holding entries are now capped at
``LIMITS.STORE_CAP``, whatever the state of their rings, which resets to
``TRACKER_DEPTH / 2`` and keeps entries free for loads.

**R2-3.**  A queue ran to head = tail = 1000, and software sets up a new
ring at 0 with size 64 and reserve 8.  Stores get tickets 0, 1, 2 and on,
signed(*T* - 1000) is negative, so the ring never looks full and the head
is never re-read.  Ticket 64 overwrites unread slot 0 and acknowledged data
is lost.  Random SRAM contents at power-up do the same.  Every queue is now
disabled after reset until a ``QCMD`` write, which loads the ticket row with
the ring's current tail and head.

**R2-4.**  Stores waiting on full rings hold all 128 lines.  Loads L1 and
L2 of one queue hold tickets 10 and 11, slot 11 is written and slot 10 is
late.  L2's data matches, may not leave before L1 and finds no line, so it
stays in the verdict buffer.  A few such loads fill it, fab_rsp_rd runs out
of credits, and L1's reads and the stores' head re-reads can no longer
return, so the block hangs.  A park that finds no free line now drops the
data and keeps the claim, and the bank reads the slot again without
counting a retry.

**R2-5.**  The output of a reset synchronizer falls at any time and feeds
the synchronous reset logic of ordinary flops.  When presetn falls just before the pclk
edge that loads an APB write to queue 5's descriptor, the request flop can
capture 1 while an address bit captures 0.  The running core takes the
request and writes queue 1's descriptor.  RTL simulation resets all flops
on one edge and timing analysis does not time the asynchronous assertion,
so both pass.  Each synchronizer is now followed by two plain flops, so
functional resets assert on a clock edge and are timed, and the handshake's
address and data registers have no reset.

**R2-6.**  On a ring of 64 with reserve 8 and claim limit 8, a store's
fetch-add takes ticket 50 in remote memory, and rst_n then resets the
producer's block, so slot 50 is never written.  The consumer's bank on
another chip claims 50 to 57 and stops at its claim limit with head = 58,
and all its loads return empty.  Other producers write up to ticket 113,
and ticket 114 sees 114 - 58 = 56 and waits as full, so neither side moves
again.  rst_n now disables every queue, and software stops every user of
an affected ring and re-initializes ring, descriptors and ticket rows
before enabling it (interface specification, section 5.4).  The run uses a
ring with a second producer in another block.

3 Changes after the freeze
==========================

The bank's entry rules changed after the RTL freeze at 4659f3e.  The
following table lists the change with the runs that cover it and the
findings of its review.

=====  ====================================================  ==========================================  ========
ID     Change                                                Covered by                                  Findings
=====  ====================================================  ==========================================  ========
C-1    A store leaves the last two free tracker entries,     test=store_room, test=store_room_late,      F1 to F4
       loads claim as at the kept-slot limit while two or    pipeline model runs pipe_entry_rules,
       fewer entries are free or once loads and kept slots   pipe_store_room_only and
       hold ``TRACKER_DEPTH - 4`` entries, and ``LIMITS``    pipe_counts_uncorrected
       resets to ``TRACKER_DEPTH / 2`` and
       ``TRACKER_DEPTH / 2 - 4``
=====  ====================================================  ==========================================  ========

**C-1.**  With 21 of bank 1's 24 entries held by loads, a store still took
one of the last free entries that the interface specification leaves to
loads.  Moving the room check alone leaves a deadlock, because loads of
idle or empty queues claim freely until only two entries are free, so 21
or 22 claims can wait for stores that cannot take an entry, and their kept
slots never free one.  Loads now claim as at the kept-slot limit once
loads and kept slots hold ``TRACKER_DEPTH - 4`` entries, and a load that
takes a saved ticket there counts as one that claimed at the limit.  A
store is admitted only while at least three entries are free.  The counts
that these rules read are a cycle old, and the allocations of the previous
cycle are added to them.  The reset values of ``LIMITS`` keep
``STORE_CAP + KEPT_LIMIT <= TRACKER_DEPTH - 4``.  While a store left three
entries free, the roundtrips figure fell from 54.42 to 51.67 GB/s, and the
runs reset_apb, fullring and polled fail on faults of the
testbench (Sodalite-RQC verification results, section 5).

3.1 Review of C-1
-----------------

C-1 was reviewed independently against the requirements and the
specification, in the same way as the plan.  The following table lists its
findings, each with the test or run that covers it.

=====  ====================================================  ========  ==========================================
ID     Finding                                               Severity  Covered by
=====  ====================================================  ========  ==========================================
F1     The store room misses the last cycle's load           moderate  test=store_room_late, in the regular run
       allocation                                                      store_room
F2     The loads' two-free test reads the count before the   minor     no testbench part, found by reasoning
       last cycle's allocation                                         (see F2 below)
F3     store_room and the documents kept the three-entry     moderate  test=store_room at the final rule
       form
F4     The pipeline model holds only the first form of the   moderate  pipe_counts_uncorrected and
       rule and claimed corrected counts                               pipe_room_count_uncorrected fail as
                                                                       they must; pipe_entry_rules,
                                                                       pipe_entry_rules_exact and
                                                                       pipe_store_room_only exceed five
                                                                       minutes; run to the end, the first
                                                                       two find no error, the third its
                                                                       expected deadlock
=====  ====================================================  ========  ==========================================

**F1.**  The store room added the previous cycle's store allocation to the
cycle-old count, but not its load allocation.  With 21 entries of a bank
held by loads, a store issued in the cycle after the 22nd load allocated
took the 23rd entry and left one free.  The testbench part store_room_late
shows it.  Fixed in ab71ea9, where ``entries_now`` adds both allocations
of the previous cycle and the store room compares it, with the op in the
loop stage, against ``TRACKER_DEPTH - 3``.

**F2.**  ``entries_short`` read the count as it was a cycle ago, without
the previous cycle's allocation.  A load of a queue that already holds a
ticket, in the cycle after an allocation left two entries free, could
therefore claim freely.  This was found by reasoning and has no testbench
part.  Fixed in ab71ea9, where ``entries_short`` reads ``entries_now``.

**F3.**  After the rule moved from three free entries to two, the regular
part store_room and the documents still stated the three-entry form, and
store_room failed at d15d8bc.  The part now checks the final rule (a store
is admitted with three entries free and waits with two) and passes in the
regular runs, and the documents state the two-entry form.

**F4.**  The pipeline model's rule (a store needs more than *r* free
entries, loads short below *r*, bound ``ENTRIES - r - 1``) held only the
first form, and the final rule had no configuration.  The model's text also
said that the counts were corrected for the previous cycle's allocation,
which was false for the store room and ``entries_short``, and that hid F1
and F2.  The store room, the loads' short threshold and the claim-bound
offset are now separate constants, and the entry rules read the bank's
cycle-old counts with the previous cycle's allocations added.  None of the
runs of the final rule finished within five minutes, even in the cut-down
model, so those runs are kept out of ``make model``.  Run to the end
(about two hours each), both runs of the final rule found no error,
liveness included, and the run without the claim bound found its
expected deadlock (Sodalite-RQC protocol models, section 4).  The runs with the counts from before the fix fail the
new checks as they must (Sodalite-RQC protocol models, section 4).
The review showed no deadlock, by reasoning at a depth of 24 with 20
waiting claims and stores on full rings with local consumers, which use
up to 23 entries.

4 Buffer budgets and clock structure
====================================

The buffer budgets of the specification (section 5.7) and the changes to
the clock structure that they rest on (SRAM clocks taken before the
register mean, the top's tree built on tree views of the partitions, no
port margins at the top's clk ports, no hold repair on the global routes)
were reviewed independently against the requirements and the specification,
with the change itself and the run record *Where the final layouts' buffers
come from*.  The review ran on the partitions' first layouts of the change
and on release 1.0's tops.  The following table lists its findings, each
with the fix and the run that covers it.

=====  ====================================================  ========  ==========================================
ID     Finding                                               Severity  Covered by
=====  ====================================================  ========  ==========================================
BR-1   The tree view step fails at the tops, whose views     serious   fixed: tree views are written for the
       hold clock tree paths of two clocks                             partitions alone; views of every level
                                                                       of run record *Buffer recovery: first
                                                                       layouts*
BR-2   The tops' hand-off Liberty was written from the       moderate  fixed: the tops' views and hand-off
       partitions' tree views                                          sessions read the partitions' own views
BR-3   SRAM clocks land off the target of section 5.5        moderate  open: measured in run record *Buffer
                                                                       recovery: first layouts*, section 3
BR-4   The setup repair on the global routes still pads      moderate  stated in the flow and the
       some ends for hold                                              specification; counted in the layouts
BR-5   A tool set without a routed repair would repair no    moderate  fixed: the flow repairs hold on the
       hold after the tree                                             global routes where the routed repair
                                                                       does not mend it
BR-6   The port margins were dropped before the offset       moderate  covered: flat timing of the new base
       that they covered was shown gone                                layout passes with no margin (run record
                                                                       *Buffer recovery: first layouts*)
BR-7   The placer option was applied to every level,         moderate  fixed: the top alone keeps none of the
       derived for the top alone                                       placer's buffering
BR-8   Section 5.7.5 calls 518 within a range of 530 to 700  low       fixed in the text
BR-9   Three figures of section 5.7 disagree with their      low       fixed in the text
       sources
=====  ====================================================  ========  ==========================================

**BR-1.**  The views rule made a tree view of every level.  A top's
Liberty holds minimum and maximum clock tree paths for clk and pclk, eight
tables, and the step stopped on them, so no top had views, sign-off run or
hand-off.  Tree views are now made for the four partitions only, which are
the only views that a tree is built on.

**BR-2.**  The tops' views and hand-off sessions read the partitions'
tree views, whose minimum clock tree path lies at the register mean.  The
base top's view at SS then gave 459.8 ps as its earliest path against
440.8 ps with the partitions' own views, on the same layout, so the chip
would have lost the partitions' earliest registers.  The tree views now
serve the tops' layout stages alone.

**BR-3.**  The SRAM clock buffers are moved one tree level at a time, at
SS, on placement estimates, and one SRAM after the other.  A step of one
level moved a bank's SRAMs from 16 ps after the register mean to 29 ps
before it, and a later SRAM hung on a shared net moved an earlier one in
rqc_linedata_r2.  The layouts therefore meet the target of section 5.5
only within a level's step, and the banks' SRAMs are clocked up to 30 ps
early at SS, which costs setup on the paths into them and no sign-off
check.  The SRAM inputs' hold buffers are counted against the budget in
the run record.

**BR-4.**  The setup repair on the global routes runs hold passes of its
own, which added 10 to 110 hold buffers in the partitions.  The flow's
comment and the specification now say so, and the class counts include
them.

**BR-5.**  With the plain OpenROAD hooks, which have no routed repair,
removing hold repair from the global routes left no hold repair after the
tree.  The route stage now asks the hooks whether the routed repair mends
hold, and repairs hold on the global routes where it does not.

**BR-6.**  The 60 ps output and 20 ps input hold margins at the top's clk
ports covered the offset between the top's register mean and the mean of
every register of the block.  The reviewer showed that the flat reference
moves by about 0.83 of any partition offset, so the margins could be
dropped only once the offset was measured small.  On the new base layout
the flat timing passes in both modes and at every corner with no margin,
and the clock spread over every register fell from 78.4 ps to 63.3 ps at
SS.

**BR-7.**  The placer option that drops the placer's own buffering was
first applied to every level.  With it, the repair on the global routes
of rqc_linedata_r2 resized 8,754 cells and swapped 4,897 to LVT, and a
bank's swapped 4,934.  Only the top now keeps none of the placer's
buffering.

**BR-8.**  Section 5.7.5 called the second revision's 518 bank input
buffers within a budget whose range starts at 530.  The text now says that
they lie just below the range.

**BR-9.**  Section 5.7 gave an SRAM input 30 ps of hold clearance at SS
where the figures give 22 ps, used a flop's clock to output of 40 ps
beside the table's 45 ps, and gave the response broadcast's longest branch
as 250 um beside section 5.6's 300 um.  The text now gives 22 ps, states
the flop's 42 to 45 ps and 40 ps after the early derate, and names both
lengths with what each is measured from.

5 Clock tree leaves at the top
==============================

The tops' leaf settings of commit 6c6efae (a slew aim of 48 ps and sink
clusters of up to 100 um) were reviewed independently against the
requirements and the specification, with the change and the run record
*Clock tree leaves at the top* as it stood after the tree-stage
experiments.  The reviewer found no fault in the clock structure itself:
the partitions' pins are still balanced against their tree views, and
the partitions build the same trees.  The change was later taken back,
because the second revision's top failed a gate-level test in its
closing run (run record, section 4).  The following table lists the
findings, each with what covers it.

=====  ====================================================  ========  ==========================================
ID     Finding                                               Severity  Covered by
=====  ====================================================  ========  ==========================================
CT-1   The tree's own skew (29.5 ps) is over the bound of    moderate  stated in the run record, section 2;
       25 ps, and the record called it within                          sign-off's clocks check passed at both
                                                                       tops in the closing run of 6c6efae
CT-2   The span of 100 um is not derived, and 200 um gives   moderate  stated in the run record; the change is
       fewer buffers over both tops                                    taken back
CT-3   The evidence stopped at the tree stage, and the       moderate  covered: closing run of commit 6c6efae
       second revision's tree stays over its range                     (run record, section 4); the tops' trees
                                                                       are listed over budget
CT-4   The second revision trades clock buffers for hold     moderate  stated in the run record, sections 2
       buffers                                                         and 4
CT-5   The tops' insertion delay rises, which the            low       not needed: the change is taken back, and
       integration notes' latency table must follow                    the table gives release 1.1's views
CT-6   The flow's notes gave a register slew aim of 60 ps    low       fixed in the flow's notes
CT-7   A fan-out figure of the record did not match the log  low       fixed in the text
=====  ====================================================  ========  ==========================================

**CT-1.**  The tree builder reports the tree's own skew at 29.5 ps in the
base and 29.1 ps in the second revision, with about 30 ps more for
routing, against the bound of 25 ps, and lets it pass, as it did with
release 1.1's trees (18.0 ps and 26.2 ps before routing).  The spread of
the registers' clock arrivals on placement estimates widened from 79.2 to
95.9 ps in the base.  The hold budget of the specification (section 5.7.2)
counts on the bound of 25 ps.  On the routed layouts of the closing run
both tops passed sign-off's clocks check, which holds the port registers
to the mean.

**CT-2.**  The record's table favours no single span: 200 um gives 1,109
clock buffers over both tops against 1,210 at 100 um, fewer hold buffers
in both, and better setup in the second revision, while the base rises to
611.  One placement of each top cannot rank spans that lie 20 to 30
buffers apart.  The record names the span as not derived.

**CT-3.**  The closing run of commit 6c6efae built both tops with the
change through sign-off.  The base's tree came within its range (582
buffers) and the second revision's did not (628).  The second revision's
top failed the gate-level test reset_min at one seed, on an assertion of
rqc_linedata that fires on a random start state before the first reset.

**CT-4.**  At the tree stage the second revision's 172 fewer clock
buffers came with 153 more hold buffers.  On the final layouts its hold
buffers rose from 1,039 to 1,190 and its cells fell by 43 in all, against
596 fewer in the base.

6 Issue order, saved tickets and idle
=====================================

The first mend of three defects of the bank and the top (commit 9170f96:
the bank's lowest issue level, a saved ticket through a ``QCMD`` write,
and the idle output beside kept slots) was reviewed against the
requirements, the specification and the RTL by working cases through by
hand.  The following table lists the findings, each with the fix and what
covers it.  The fixes are in commit af4d340.

=====  ====================================================  ========  ==========================================
ID     Finding                                               Severity  Covered by
=====  ====================================================  ========  ==========================================
IS-1   The lowest level's turn can rest on a row update      serious   fixed: the turn passes only among the
       while slot reads of loads are ready in every cycle,             classes that may go; testbench part
       and a full ring's head re-read then never issues                reread_polled (run polled)
IS-2   The wait count keeps a stale value when the level's   minor     fixed: the count clears when no work of
       work leaves without being issued                                the level is pending
IS-3   The 8-cycle bound of a load's first slot read has     moderate  interface specification 5.2 now gives
       no slack, and operations, answers or a jumping                  the bound while the bank has no other
       re-read can take its cycle                                      request ready; read_latency passes
IS-4   A queue write for a new ring keeps the old saved      serious   fixed: the ticket stays only when HEAD is
       ticket, so stores pass the full check against it                the ticket or one past it; saved_rewrite
       and overwrite unread slots                                      (form for a new ring)
IS-5   A ring moved with the values that a queue read        moderate  interface specification 5.2 and 5.4 give
       returns hands one ticket out twice                              the remote head as the ticket plus one
IS-6   A kept slot's late fetch-add response drops idle      minor     fixed: fetch-adds leave the top's busy
       for a cycle                                                     term; kept_idle (late fetch-add)
IS-7   The 4 D rule of plan 5.1 disagrees with the plan's    moderate  plan 5.1 now uses D - 3 entries
       own count of usable entries
IS-8   The printed rates use a period of 1.176 ns, so one    minor     stated in plan 5.1
       operation per cycle prints 54.42 GB/s
IS-9   The stores-alone row of plan 5.1 ignores the store    minor     stated in the table
       cap at depth 40
=====  ====================================================  ========  ==========================================

**IS-1.**  With sixteen queues of one bank polled by loads on read round
trips of 10 cycles, a slot read of a load is ready in every cycle.  Once a
head re-read had issued, the turn moved to the row update class, which
may not pass slot reads, and it stayed there because only an issue moves
it.  A store on a full ring then waited for its re-read for as long as the
polling lasted.  After 32 cycles of waiting a re-read or kept-slot read
now passes the slot reads, and the turn is taken among the classes that
may go in the cycle.  A save or row update still waits for a cycle with no
slot read of a load ready, which the read credits give in most traffic.

**IS-4.**  A queue with a saved ticket of 0x1000, given a new zeroed ring
of 16 slots by a ``QCMD`` write, kept the ticket and the row head of
0x1000, so seventeen stores all passed the full check and the seventeenth
overwrote slot 0.  A write whose ``HEAD`` is neither the ticket nor one
past it now drops the ticket, as the protocol model's rule D6 assumed.
