.. ============================================================================
.. interface.rst : ports, registers and ordering of rqc_top
.. ============================================================================

============================================
Sodalite-RQC ports, registers and ordering
============================================

1 Operation
===========

Sodalite-RQC converts host loads and stores on doorbell lines into
operations on rings in remote memory.  A 64-byte store (M2S RwD MemWr) to
the doorbell line of queue *q* enqueues the 64 bytes into the ring of *q*.
A load (M2S Req MemRd) from the doorbell line dequeues one entry, or
returns an empty answer once the queue's retry limit has passed.

The host window is 32 KB at the address in ``WINDOW_LO`` and ``WINDOW_HI``
and holds 512 doorbell lines.  The queue number is address bits [14:6]
above the window base.  Its bank is ``q[1:0]`` and its index inside the
bank is ``q[8:2]``, so that sixteen consecutive queues spread over all
four banks.

Every clock, reset and channel named here is fixed by the plan.  All
signals are active high unless the name ends in ``_n`` or is ``presetn``.

2 Remote memory layout
======================

Each ring occupies a 4 KB-aligned region at its base address *B* in the
remote memory.  Remote addresses are 48-bit byte addresses.  The layout
is given in the following table.

=====================  ===========================  =========================
Address                Content                      Written by
=====================  ===========================  =========================
B + 0                  tail ticket, 32 bits         fetch-add of producers
B + 64                 head ticket, 32 bits         fetch-add of consumers
B + 128 + 128 x i      slot i, 64 bytes of entry    slot write of a producer
B + 192 + 128 x i      sequence word of slot i      slot write of a producer
=====================  ===========================  =========================

Ring sizes are powers of two from 2 to 32768 slots.  Ticket *T* uses slot
``T mod size``.  Tickets and sequence words are 32-bit numbers, and every
comparison between two of them takes their difference as a signed 32-bit
number, so tickets wrap freely.

A producer that holds ticket *T* writes the slot with the sequence word
``T + 1``.  A consumer that holds ticket *H* accepts the slot when its
sequence word equals ``H + 1``.  A word that is behind ``H + 1`` means the
slot is not written yet.  A word ahead of ``H + 1`` means the slot has been
overrun by a producer one or more laps ahead.

Software initializes a new ring with tail = head = *t0* and every sequence
word set to *t0*, and then writes the queue's descriptor with the same *t0*
as ``TAIL`` and ``HEAD``.  A zeroed ring with *t0* = 0 is valid, because
the first load expects 1.

3 Ports
=======

3.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports.  All enter on
the west edge.

===============  =====  =====  ==================================================
Port             Dir    Width  Description
===============  =====  =====  ==================================================
clk              in     1      core clock, 850 MHz
pclk             in     1      APB clock, 100 MHz, asynchronous to clk
rst_n            in     1      core reset, asserted asynchronously
presetn          in     1      APB reset, asserted asynchronously
test_mode        in     1      1 in scan modes: reset synchronizers bypassed
scan_en          in     1      scan shift enable, and test enable of clock gates
scan_in          in     8      scan chain inputs
scan_out         out    8      scan chain outputs
===============  =====  =====  ==================================================

In functional mode ``test_mode`` and ``scan_en`` are 0.

3.2 CXL.mem channels
--------------------

The four CXL.mem channels leave on the south edge.  Each direction of each
channel uses one valid bit per beat and one credit wire in the other
direction.  The following table lists them.

=====================  =====  =====  ============================================
Port                   Dir    Width  Description
=====================  =====  =====  ============================================
m2s_req_valid          in     1      request beat
m2s_req_opcode         in     4      0001 MemRd, 0010 MemRdData, others see 4.3
m2s_req_addr           in     46     host address bits [51:6]
m2s_req_tag            in     16     request tag, returned in the answer
m2s_req_crd            out    1      one credit returned per pulse
m2s_rwd_valid          in     1      request-with-data beat
m2s_rwd_opcode         in     4      0001 MemWr, others see 4.3
m2s_rwd_addr           in     46     host address bits [51:6]
m2s_rwd_tag            in     16     request tag
m2s_rwd_data           in     512    64 bytes, byte 0 in bits [7:0]
m2s_rwd_crd            out    1      one credit returned per pulse
s2m_ndr_valid          out    1      completion beat
s2m_ndr_opcode         out    3      000 Cmp
s2m_ndr_tag            out    16     tag of the request
s2m_ndr_crd            in     1      one credit returned per pulse
s2m_drs_valid          out    1      data response beat
s2m_drs_opcode         out    3      000 MemData
s2m_drs_tag            out    16     tag of the request
s2m_drs_meta           out    2      00 entry, 01 empty, 10 error
s2m_drs_data           out    512    entry, or zero for empty and error
s2m_drs_crd            in     1      one credit returned per pulse
=====================  =====  =====  ============================================

3.3 Fabric channels
-------------------

The fabric request has three lanes and the response two.  Every fabric
tag is ``{bank[1:0], entry[5:0]}``.  The transport engine returns each
response with the tag of its request, in any order, but performs the
fetch-adds of one lane on one word in the order sent.  The slot write is
posted and has no response.  The following table lists the fabric ports.

=====================  =====  =====  ============================================
Port                   Dir    Width  Description
=====================  =====  =====  ============================================
fab_req_atom_valid     out    1      fetch-add of one 32-bit word by 1
fab_req_atom_tag       out    8      tag
fab_req_atom_addr      out    46     word address, byte address bits [47:2]
fab_req_atom_crd       in     1      one credit returned per pulse
fab_req_rd_valid       out    1      read
fab_req_rd_tag         out    8      tag
fab_req_rd_addr        out    46     byte address bits [47:2], of the entry
                                     (B + 128 + 128 x i) for a slot read
fab_req_rd_slot        out    1      1 slot read (entry and sequence word),
                                     0 word read (head ticket)
fab_req_rd_crd         in     1      one credit returned per pulse
fab_req_wr_valid       out    1      slot write
fab_req_wr_addr        out    41     slot address, byte address bits [47:7]
fab_req_wr_seq         out    32     sequence word, written at slot + 64
fab_req_wr_data        out    512    entry, written at slot + 0
fab_req_wr_crd         in     1      one credit returned per pulse
fab_rsp_atom_valid     in     1      fetch-add response
fab_rsp_atom_tag       in     8      tag of the request
fab_rsp_atom_data      in     32     value of the word before the add
fab_rsp_atom_crd       out    1      one credit returned per pulse
fab_rsp_rd_valid       in     1      read response
fab_rsp_rd_tag         in     8      tag of the request
fab_rsp_rd_word        in     32     sequence word of a slot read, or the word
                                     of a word read
fab_rsp_rd_data        in     512    entry of a slot read, unused otherwise
fab_rsp_rd_crd         out    1      one credit returned per pulse
=====================  =====  =====  ============================================

A slot write must become visible in remote memory as one unit, so that a
reader that sees the new sequence word also sees the new entry.

3.4 APB and sideband
--------------------

The APB3 slave runs on pclk and enters on the west edge.  The sideband
leaves on the north edge.  The following table lists both.

=====================  =====  =====  ============================================
Port                   Dir    Width  Description
=====================  =====  =====  ============================================
apb_psel               in     1      APB select
apb_penable            in     1      APB enable
apb_pwrite             in     1      APB write
apb_paddr              in     12     byte address, bits [1:0] ignored
apb_pwdata             in     32     write data
apb_prdata             out    32     read data
apb_pready             out    1      transfer done
apb_pslverr            out    1      transfer error
sb_irq                 out    1      interrupt, level, clk domain
sb_idle                out    1      no operation held in the block, clk domain
=====================  =====  =====  ============================================

4 Channel rules
===============

4.1 Credits
-----------

The receiver of each channel returns one credit per freed buffer entry, as
a one-cycle pulse on its credit wire.  The sender counts its credits and
sends a beat only while it holds one.  After its reset each receiver
returns its initial credits one per cycle.  The block's initial credits
are listed in the following table.

==================  =======  =====================================
Channel             Credits  Buffer
==================  =======  =====================================
m2s_req             8        request queue in the top
m2s_rwd             4        header queue in the top and data
                             queue in the line-data partition
fab_rsp_atom        8        atomic response queue in the top
fab_rsp_rd          8        verdict buffer of the line-data
                             partition
==================  =======  =====================================

The block holds zero credits for s2m_ndr, s2m_drs and the three fabric
request lanes after its reset, until the peers return theirs.

4.2 Reset and the channels
--------------------------

The assertion of rst_n reaches the channel logic through the reset
synchronizer and its pipeline flops, so the valid and credit outputs may
keep their state for up to 6 clk edges after rst_n falls.  From then until
the release has passed the same pipeline, the block drives every valid and
credit output low and accepts no beat.  The peers (host link and network
stop) ignore the block's outputs and hold their credit counts at zero
while rst_n is asserted.  The transport engine delivers no response to a
request that was sent before the end of rst_n.

After the release, clk edges are counted from edge 1, the first rising
edge after rst_n rises, and a credit at edge *n* is a credit wire that is
high at that edge.  The release passes the synchronizer in one or two
edges, so each stage leaves reset one edge later when the synchronizer's
first flop goes metastable.  The following table gives the rule for each
credit wire after the release.

==================  ===  =====================================================
Credit wire         Dir  After the release of rst_n
==================  ===  =====================================================
m2s_req_crd,        out  The block returns its first credit at edge 7 or 8,
m2s_rwd_crd,             then its initial credits one per cycle.
fab_rsp_atom_crd,
fab_rsp_rd_crd
s2m_ndr_crd,        in   The block counts credits from edge 6 or 7.  A peer
s2m_drs_crd,             may return its first credit at edge 7 or later.
fab_req_atom_crd,
fab_req_rd_crd,
fab_req_wr_crd
==================  ===  =====================================================

A peer that returns its credits only from the edge after the block's
first credit on its own interface (m2s_req or m2s_rwd for the host link,
fab_rsp_atom or fab_rsp_rd for the network stop) meets this rule.  A
credit that arrives while rst_n is asserted, or before edge 6 after the
release, is dropped, and the place that it stands for stays unused until
the next reset.

A beat that arrives on m2s_req, m2s_rwd, fab_rsp_atom or fab_rsp_rd
while rst_n is asserted is ignored.  It is not answered and returns no
credit.  Each of these channels takes a beat from the cycle after the
block's first credit on it.  A response for an entry that waits for none,
as in the first cycles after rst_n, is dropped and its credit returned.

4.3 Host operations
-------------------

The host operations and their answers are given in the following table.

====================================  ==========================================
Operation                             Answer
====================================  ==========================================
MemWr to the line of an enabled       s2m_ndr Cmp once the entry is held in the
queue                                 block, then enqueued
MemRd or MemRdData to the line of an  s2m_drs MemData with meta 00 and the entry,
enabled queue                         or meta 01 and zero data if empty
MemWr outside the window, or to a     s2m_ndr Cmp; data dropped; DECODE_ERROR
disabled queue                        counted
MemRd outside the window, or to a     s2m_drs meta 10 with zero data;
disabled queue                        DECODE_ERROR counted
Any other m2s_req opcode              s2m_ndr Cmp; no effect
Any other m2s_rwd opcode              s2m_ndr Cmp; data dropped; DECODE_ERROR
                                      counted
====================================  ==========================================

The window is off while ``CTRL.WINDOW_EN`` is 0, and every address is then
outside it.

4.4 Data between beats
----------------------

From the first beat after a core reset, ``s2m_drs_data`` and
``fab_req_wr_data`` keep the data of their channel's last beat until its
next beat.  The 512 wires of each therefore do not toggle while the
channel is idle.

5 Queue behaviour
=================

5.1 Enqueue
-----------

A store is posted: its Cmp says only that the block holds the entry.  The
bank fetch-adds the remote tail, and the returned value *T* is the store's
ticket.  The ring is full while ``signed(T - head) >= size - reserve``,
where *head* is the freshest head that the bank has seen.  That head may
count the bank's own loads that have taken tickets ahead of their
fetch-adds reaching remote memory.  While it is full the bank re-reads
the remote head (word read) at most once in flight per queue, with at
least ``LIMITS.GAP`` cycles from the send of one re-read of the queue to
the next.  When the ring is not full the bank writes slot ``T mod size``
with the entry and the sequence word ``T + 1``.

The bank also counts every store that it takes into its own copy of the
ring's tail, so it knows before the fetch-add returns whether the ticket
will find the ring full.  For such a store the head re-read is sent with
the fetch-add instead of after its response.  While the other banks are
idle, no re-read of the queue is in flight or held back by ``LIMITS.GAP``
and no other head re-read of the bank is in flight, the re-read leaves on
fab_req_rd within 2 cycles of the fetch-add on fab_req_atom.  This also
holds for a store whose data beat follows another store of the same queue
in the next cycle.

A store to a full ring keeps its tracker entry and its line until it can
write.  Stores that hold tracker entries are capped at ``LIMITS.STORE_CAP``
per bank, and a store never takes one of the last two free entries.
Beyond the cap, and while two or fewer entries are free, further stores
wait in the top in arrival order and the block stops returning m2s_rwd
credits.

5.2 Dequeue
-----------

A load takes the oldest kept slot of its queue if there is one.  If the
kept slot's data is held in a line, the load answers from it; otherwise
the load goes on reading the slot with a new retry budget.
Otherwise it fetch-adds the remote head, and the returned value *H* is
its ticket.  It then reads the slot until the sequence word equals
``H + 1``, at most ``retry limit`` reads.

A load's first slot read leaves on fab_req_rd at most 8 cycles after its
fetch-add response arrives, while the network stop holds fab_req_rd
credits for the block and the bank has no other request ready to issue.
Two loads of one bank whose responses arrive in consecutive cycles then
send their first reads in consecutive cycles.

=================================  ============================================
Sequence word                      Outcome
=================================  ============================================
equal to H + 1                     entry returned (meta 00)
behind H + 1                       read again, or empty after the retry limit
ahead of H + 1                     overrun: empty (meta 01), claim dropped,
                                   OVERRUN_COUNT counted, IRQ_STATUS.OVERRUN
=================================  ============================================

A load that passes the retry limit returns empty, and so does every
younger load of its queue that holds a ticket at that moment or whose
fetch-add is still out (its ticket becomes a kept slot when it returns).  Their
tickets become kept slots of the queue, in ticket order.  The bank
re-reads kept slots in the background and holds a matching entry in a
payload line until the next load of the queue takes it.

A load that finds no kept slot or saved ticket of its queue returns empty
at once, with no fetch-add, when its queue holds
``claim limit`` tickets (loads in flight and kept slots), or when the
bank's kept slots are at ``LIMITS.KEPT_LIMIT`` and the queue already holds
a ticket (a load in flight, a kept slot or a saved ticket).  A queue with
none may still claim one ticket at the kept-slot limit.  If that load ends
empty its ticket is saved in the queue's ticket row instead of a tracker
entry, and the next load of the queue takes it.  While a ticket *T* is
saved, the ring's remote head is *T* + 1.  A ``QCMD`` write of the queue
whose ``HEAD`` is *T* or *T* + 1 keeps the ticket saved.  Any other
``HEAD`` gives the queue a new ring, and the write drops the ticket.

Loads also claim as at the kept-slot limit while two or fewer tracker
entries are free, and while loads and kept slots together hold
``TRACKER_DEPTH - 4`` entries or more.  A load that takes its queue's saved
ticket in any of these states counts as one that claimed at the limit, so
it saves the ticket again if it ends empty.  The claims that wait for
stores therefore never hold more than ``TRACKER_DEPTH - 4`` entries, and a
store finds the entry that it may take once the other entries drain.  A
load's ticket counts toward the claim limit until the block may answer
the load with its entry, whose S2M DRS beat may still wait for a credit,
or until an overrun ends the load.  A ticket that times out counts on as a
kept slot.

5.3 Ordering and shared resources
---------------------------------

The outcome wherever requests meet on one queue or resource is given in
the following table.

=====================================  =======================================
Case                                   Outcome
=====================================  =======================================
Stores to one queue                    tickets in arrival order on m2s_rwd
Loads to one queue                     tickets and kept slots in arrival order
                                       on m2s_req; entries returned in ticket
                                       order
Loads that return empty, and answers   order free against other answers
outside the window
A store and a load to one queue in     order free; a load issued after a
flight together                        store's Cmp may still return empty
Answers on s2m_ndr and s2m_drs of      order free, matched by tag
different queues
Two producers on one ring, in one or   each fetch-add gives a distinct ticket;
in different blocks                    order is the remote memory's
Requests of the four banks on          taken in turn: while every bank has
fab_req_atom or fab_req_rd             requests waiting, each sends at least
                                       one beat in every four of the lane
Read requests of one bank while the    four beats in every six cycles on
other banks are idle                   fab_req_rd
One payload line                       held by one store or one parked entry
One tracker entry                      not reused while any of its fabric
                                       requests is in flight; a response for
                                       an entry that no longer waits is
                                       dropped
APB write to a queue with operations   the descriptor and ticket row change
in flight                              between two operations; software must
                                       disable and drain the queue first
=====================================  =======================================

The block holds 128 payload lines.  A store holds one from its data beat
until its slot write leaves, and a matched entry holds one while it waits
for S2M DRS.  A matched entry that finds all 128 lines held is dropped,
and its slot is read again without counting a retry, so a slot is read
again after a match only while every line is held.  A data beat that
finds every line held waits in the block until one is freed.  This holds
for a store outside the window or to a disabled queue too, whose line is
freed with its Cmp.  While a line is free and s2m_ndr holds a credit, the
Cmp of such a store follows its data beat within 16 cycles.

5.4 Rules for software
----------------------

The block does not prevent every lost entry on a shared ring.  Software
keeps the following rules.

* A ring has exactly one consuming queue, in one block, and any number of
  producers.  Its reserve is at least that queue's claim limit.  With two
  consuming queues no reserve protects a claimed but unread slot: a
  producer a lap ahead can overwrite it, and the load then answers empty
  and counts an overrun.
* ``STORE_CAP + KEPT_LIMIT`` is at most ``TRACKER_DEPTH - 4``, so that a
  ring's own consumer always finds a tracker entry.  The reset values of
  ``LIMITS`` meet this.
* A bank's head copy of a ring is safe only while it lags the remote head
  by less than 2^31 tickets.  A ring that other blocks move on by that
  much while this bank holds no store of it must be re-written with
  ``QCMD`` before this bank stores to it again.
* A queue is written with ``QCMD`` write only while no operation of it is
  in flight, and ``TAIL`` and ``HEAD`` then give the ring's current remote
  tail and head.  While a ticket *T* is saved, ``HEAD`` may also be *T*, as
  a ``QCMD`` read returns it, and a ring moved to a new place keeps a
  remote head of *T* + 1.
* After rst_n every queue is disabled.  Before re-enabling a ring that was
  in use, software stops every user of the ring in every block and
  re-initializes the ring, its descriptors and its ticket rows, since a
  claim taken before the reset may never be written or read.

6 Registers
===========

6.1 Access
----------

Registers are 32 bits wide at word addresses and are reached through
APB.  Every access crosses into the clk domain by a four-phase handshake
and takes about 8 pclk cycles.  An access to an unmapped address, or one
that finds the core in reset, completes with PSLVERR, and a read then
returns zero.  Reserved bits read as zero.

The register map is given in the following table.

=========  ==================  ======  =============================================
Address    Name                Access  Fields
=========  ==================  ======  =============================================
0x000      ID                  RO      0x5251_4301
0x004      CTRL                RW      [0] WINDOW_EN, reset 0
0x008      WINDOW_LO           RW      [31:15] window base bits [31:15], reset 0
0x00C      WINDOW_HI           RW      [19:0] window base bits [51:32], reset 0
0x010      IRQ_STATUS          W1C     [0] OVERRUN, [1] DECODE_ERROR, reset 0
0x014      IRQ_ENABLE          RW      [1:0] as IRQ_STATUS, reset 0
0x018      OVERRUN_COUNT       RO      [15:0] saturating, reset 0; a write clears
0x01C      DECODE_ERROR_COUNT  RO      [15:0] saturating, reset 0; a write clears
0x020      STATUS              RO      [0] idle (no operation held, kept
                                       slots aside)
0x100      bank 0 registers    \       see 6.2; bank b at 0x100 + 0x40 x b
=========  ==================  ======  =============================================

``sb_irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``.  ``sb_idle`` equals
``STATUS.idle``.  The background reads of kept slots leave both at 1.

6.2 Bank registers
------------------

Each bank has the following registers at its offset.  ``DESC_LO``,
``DESC_HI``, ``TAIL`` and ``HEAD`` are staging registers for ``QCMD``.
They have no reset value.

======  ==========  ======  ====================================================
Offset  Name        Access  Fields
======  ==========  ======  ====================================================
0x00    DESC_LO     RW      descriptor bits [31:0]
0x04    DESC_HI     RW      descriptor bits [63:32]
0x08    TAIL        RW      tail ticket for the ticket row
0x0C    HEAD        RW      head ticket for the ticket row
0x10    QCMD        WO      [6:0] queue index in the bank, [9:8] command:
                            0 no effect,
                            1 write descriptor and ticket row and enable,
                            2 read descriptor and ticket row into staging,
                            3 disable
0x14    LIMITS      RW      [5:0] KEPT_LIMIT, [13:8] STORE_CAP, [23:16] GAP;
                            reset values in the table below
0x18    BSTATUS     RO      [5:0] entries in use, [13:8] kept slots,
                            [21:16] stores holding entries
======  ==========  ======  ====================================================

The reset values of ``LIMITS`` follow from the tracker depth, as given in
the following table.

==========  ==========================  =================
Field       Reset value                 At a depth of 24
==========  ==========================  =================
KEPT_LIMIT  ``TRACKER_DEPTH / 2 - 4``   8
STORE_CAP   ``TRACKER_DEPTH / 2``       12
GAP         16                          16
==========  ==========================  =================

A ``QCMD`` read command also returns the queue's enable in ``DESC_HI[31]``
and its saved-ticket flag in ``DESC_HI[30]``, and the stored descriptor's
other bits as written.  While the flag is set, ``HEAD`` returns the saved
ticket, one behind the ring's remote head.  A ``QCMD`` write takes neither
the enable nor the flag from ``DESC_HI[31:30]`` (section 5.2 gives when it
keeps a saved ticket).  A write of ``QCMD`` takes effect before the APB
write completes.  ``QCMD`` reads as zero.  A ``GAP`` written during traffic
may leave a re-read that is already waiting on the old value.

Disabling a queue keeps its kept slots, with their tracker entries and
parked lines, until a load after the next ``QCMD`` write takes them, or
until rst_n.

The descriptor fields are given in the following table.

=========  ===========  ========================================================
Bits       Field        Meaning
=========  ===========  ========================================================
[35:0]     BASE         ring base address bits [47:12]
[39:36]    LOG2_SIZE    ring size 2^n, n from 1 to 15
[47:40]    RESERVE      slots kept free for claimed but unread slots, < size
[53:48]    RETRY_LIMIT  slot reads a load makes before it returns empty, >= 1
[57:54]    CLAIM_LIMIT  tickets a queue may hold in loads and kept slots, >= 1
[63:58]    \            reserved, written as zero
=========  ===========  ========================================================

7 Resets
========

7.1 Core reset
--------------

rst_n resets the core logic, the channels, the tracker and every queue's
enable and kept slots.  The SRAMs are not cleared, so every queue is
disabled after rst_n until software writes it with ``QCMD``.  An APB
access during rst_n completes with PSLVERR.  The APB unit sees the core's
reset through a synchronizer, then completes a waiting access with PSLVERR
and drops its request before the core leaves reset.  This keeps the core,
which starts an access on any request that is up after its release, from
carrying out an access that spans the reset.  The APB unit learns of the
release through the same synchronizer, so an access whose setup phase
starts within 4 pclk cycles after the release may also complete with
PSLVERR.

rst_n must stay asserted for at least 32 clk cycles, with pclk at
100 MHz.

7.2 APB reset
-------------

presetn resets the APB unit and its side of the handshake.  The core keeps
running, and a register access that was in flight in the core completes
there but is not answered on APB.  The first APB access after presetn
is handled normally.  The channels are not affected, and a beat in the
first clk cycle after presetn rises is taken as in any other cycle.

presetn must stay asserted for at least 4 pclk cycles.

7.3 Scan
--------

In test_mode the reset synchronizers are bypassed, so rst_n and presetn
reach the flops directly.  scan_en selects the scan path of every
scan flop and enables every clock gate.
