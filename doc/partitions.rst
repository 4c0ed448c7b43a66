.. ============================================================================
.. partitions.rst : ports and timing between the partitions
.. ============================================================================

=======================================
Sodalite-RQC partition interfaces
=======================================

1 Overview
==========

rqc_top holds four copies of rqc_bank (u_bank0 to u_bank3) and one
rqc_linedata (u_linedata).  Each partition is hardened once and placed as
a macro, so neither takes a parameter override.  The bank learns its
number from the static input ``bank_id``.

Every partition input is registered inside the partition before it is
used, apart from rqc_linedata's ``rst_n``, and every partition output
leaves a register, so that the spine paths between partitions run flop to
flop.  A latency given below counts the cycles between a signal at the
input pins of a partition and the result at its output pins.

All partition logic runs on clk.  ``rst_n`` at a partition is the top's
synchronized core reset, already released on a clock edge, and the
partition uses it as a synchronous reset.  Every channel between the
partitions uses credits in the same way as the outside channels: after
its reset the receiver returns its initial credits one per cycle.

2 Common wrappers
=================

The following wrappers stand between the RTL and kit cells or macros.
They sit in ``rtl/common``.

=====================  ======================================================
Module                 Contents
=====================  ======================================================
rqc_icg                clock gate, kit cell ICGx2 (ENA, SE = scan_en, CLK)
rqc_sync2              two-flop synchronizer
rqc_reset_sync         reset synchronizer, asynchronous assert, followed by
                       two plain flops; output equals the raw input in
                       test_mode, through the kit cell AO22x1
rqc_sram_sp128x64      descriptor SRAM, fakeram7_128x64
rqc_sram_1r1w128x64    ticket SRAM, fakeregfile_128x64
rqc_sram_sp64x256      payload SRAM, fakeram7_64x256
=====================  ======================================================

Every SRAM reads synchronously.  The address and enables are sampled on
a rising edge, and the read data is valid after that edge until the next
access.  On a single-port SRAM a write also reads, so its output then
shows the old contents of the written row.  The kit macros carry no reset and power up with unknown contents.

3 rqc_bank
==========

3.1 Clock, reset and test
-------------------------

==============  ====  =====  =================================================
Port            Dir   Width  Description
==============  ====  =====  =================================================
clk             in    1      core clock
rst_n           in    1      synchronous reset, active low
bank_id         in    2      static bank number, tied in the top
scan_en         in    1      scan shift enable
test_mode       in    1      test mode
scan_in         in    1      scan chain input
scan_out        out   1      scan chain output, tied low in the RTL
==============  ====  =====  =================================================

3.2 Operations in
-----------------

The top steers each decoded host operation to its bank.  The bank has an
input queue of four for stores and four for loads, and returns one credit
per freed place on ``op_store_crd`` or ``op_load_crd``.

==============  ====  =====  =================================================
Port            Dir   Width  Description
==============  ====  =====  =================================================
op_valid        in    1      operation
op_load         in    1      1 load, 0 store
op_queue        in    7      queue index in the bank, q[8:2]
op_tag          in    16     CXL tag
op_line         in    7      payload line of a store
op_store_crd    out   1      store queue credit
op_load_crd     out   1      load queue credit
==============  ====  =====  =================================================

3.3 Register access
-------------------

``cfg_valid`` is a one-cycle pulse carrying one register access of
section 6.2 of the interface specification.  The bank answers each with
one ``cfg_ack`` pulse, after any number of cycles.  The top sends no
second access before the answer.

==============  ====  =====  =================================================
Port            Dir   Width  Description
==============  ====  =====  =================================================
cfg_valid       in    1      access
cfg_write       in    1      1 write
cfg_addr        in    4      register word offset (0 DESC_LO ... 6 BSTATUS)
cfg_wdata       in    32     write data
cfg_ack         out   1      access done
cfg_rdata       out   32     read data, valid with cfg_ack
==============  ====  =====  =================================================

3.4 Fabric requests out
-----------------------

The bank sends requests to the top's lane arbiters.  The top holds four
places per bank and lane and returns one credit per freed place.  The top
adds ``bank_id`` above the entry to form the fabric tag.

==============  ====  =====  =================================================
Port            Dir   Width  Description
==============  ====  =====  =================================================
atom_valid      out   1      fetch-add request
atom_entry      out   6      tracker entry
atom_addr       out   46     word address [47:2]
atom_crd        in    1      credit
rd_valid        out   1      read request
rd_entry        out   6      tracker entry
rd_addr         out   46     address [47:2]
rd_slot         out   1      1 slot read, 0 head word read
rd_crd          in    1      credit
wr_valid        out   1      slot write
wr_addr         out   41     slot address [47:7]
wr_seq          out   32     sequence word
wr_line         out   7      payload line; the line is freed once read
wr_crd          in    1      credit
==============  ====  =====  =================================================

The bank frees a store's tracker entry when its slot write leaves the
bank, since the write is posted.

3.5 Fabric responses in
-----------------------

Each response lane is one bus, broadcast to all four banks.  A bank takes
only the beats whose ``tag[7:6]`` equals ``bank_id``.

==============  ====  =====  =================================================
Port            Dir   Width  Description
==============  ====  =====  =================================================
ratom_valid     in    1      fetch-add response
ratom_tag       in    8      fabric tag
ratom_data      in    32     old value of the word
rrd_valid       in    1      read response
rrd_tag         in    8      fabric tag
rrd_word        in    32     sequence word, or the word of a word read
==============  ====  =====  =================================================

3.6 Verdict and park result
---------------------------

For each ``rrd`` beat of its own, the bank gives exactly one verdict, 3
cycles after the beat at its input pins.  A verdict with ``vd_keep`` = 0
drops the data (a mismatch, a word read, or a response for an entry that
no longer waits).  With ``vd_keep`` = 1 the data matched.  ``vd_now`` = 1
then says that the load may answer at once, because every older load of
its queue has answered with its entry or ends empty.  ``vd_tag`` is its CXL tag.  ``vd_now`` = 0 asks to
park the data in a line (a younger load, or a kept slot's background
re-read).

The top answers each kept verdict with one park result on ``pk_*``, in
verdict order and at any later cycle.  ``sent`` means the data left on
s2m_drs and the load has answered.  ``parked`` gives the line that now
holds the data.  ``dropped`` means no line was free in a writable way, so
the data is gone and the bank must read the slot again, without counting
a retry.

==============  ====  =====  =================================================
Port            Dir   Width  Description
==============  ====  =====  =================================================
vd_valid        out   1      verdict
vd_keep         out   1      data matched
vd_now          out   1      load may answer now
vd_entry        out   6      tracker entry
vd_tag          out   16     CXL tag of the load
pk_valid        in    1      park result
pk_entry        in    6      tracker entry
pk_result       in    2      0 sent, 1 parked, 2 dropped
pk_line         in    7      line, with parked
==============  ====  =====  =================================================

3.7 Answers out
---------------

The bank asks the top for each answer to the host.  The top holds four
places per bank and returns one credit per freed place.

==============  ====  =====  =================================================
Port            Dir   Width  Description
==============  ====  =====  =================================================
an_valid        out   1      answer
an_kind         out   3      0 NDR Cmp (store held), 1 NDR Cmp and free
                             an_line (store dropped), 2 DRS entry from an_line
                             (line freed once read), 3 DRS empty, 4 DRS error
an_tag          out   16     CXL tag
an_line         out   7      line, with kinds 1 and 2
an_crd          in    1      credit
ev_overrun      out   1      one pulse per overrun
ev_decode       out   1      one pulse per access to a disabled queue
st_idle         out   1      no operation held in the bank
==============  ====  =====  =================================================

4 rqc_linedata
==============

4.1 Clock, reset and test
-------------------------

==============  ====  =====  =================================================
Port            Dir   Width  Description
==============  ====  =====  =================================================
clk             in    1      core clock
rst_n           in    1      synchronous reset, active low
scan_en         in    1      scan shift enable
test_mode       in    1      test mode
scan_in         in    2      scan chain inputs
scan_out        out   2      scan chain outputs, tied low in the RTL
==============  ====  =====  =================================================

4.2 Payload lines
-----------------

The partition holds 128 lines of 512 bits in two ways.  Way *w* holds
lines ``{w, index[5:0]}`` in a pair of 64x256 SRAMs side by side.  The
pairs are ``u_way0_lo``, ``u_way0_hi``, ``u_way1_lo`` and ``u_way1_hi``
(bits [255:0] and [511:256]), each holding its macro as ``u_ram``.  Each
way makes one access per cycle, so in a cycle the partition makes at most
one read and one write, and the write goes to the way that is not being
read.  Each way keeps its own free list.  After reset every line is free.

4.3 Store data in
-----------------

The m2s_rwd data port register is in this partition.  Each beat enters a
data queue of four, and is written into a free line as soon as the write
port and a line allow.  The partition reports each line in beat order.
When the write port and a line are free, ``wl_valid`` follows 2 cycles
after the beat at the input pins, and the store latency of the plan counts
on it.  A park write goes ahead of a store write in the same cycle.

==============  ====  =====  =================================================
Port            Dir   Width  Description
==============  ====  =====  =================================================
m2s_rwd_valid   in    1      top-level port, beat valid
m2s_rwd_data    in    512    top-level port
wl_valid        out   1      a beat has been written
wl_line         out   7      its line
==============  ====  =====  =================================================

4.4 Read response data and verdicts
-----------------------------------

The fab_rsp_rd data port register is in this partition.  Each beat's data
enters the verdict buffer of eight.  The top gives one verdict action per
beat, in beat order, at the earliest in the same cycle as the beat at the
input pins.  A drop frees the buffer place.  A send moves the
data to the s2m_drs data register.  A park writes it into a free line of
the way that is not being read, and the partition reports the result in
action order.  The buffer place is then free, and ``vb_free`` pulses once
for it.  ``vb_free`` carries no initial credits: the top returns the eight
initial fab_rsp_rd credits itself after reset.

================  ====  =====  =================================================
Port              Dir   Width  Description
================  ====  =====  =================================================
fab_rsp_rd_valid  in    1      top-level port, beat valid
fab_rsp_rd_data   in    512    top-level port
vd_valid          in    1      verdict action for the oldest waiting beat
vd_action         in    2      0 drop, 1 send to s2m_drs, 2 park
pk_valid          out   1      result of a park action
pk_ok             out   1      1 parked, 0 no line free in the writable way
pk_line           out   7      line, with pk_ok
vb_free           out   1      a verdict buffer place is free
================  ====  =====  =================================================

4.5 Line reads and data out
---------------------------

The top sends at most one line read per cycle.  A line that is read is
freed.  ``fr_*`` frees a line without reading it.  The data of a line
read, or of a send action, or zero for ``dz_valid``, stands in its output
register exactly 3 cycles after the command at the input pins, for one
cycle.  The top delays the matching header by the same count.

================  ====  =====  =================================================
Port              Dir   Width  Description
================  ====  =====  =================================================
lr_valid          in    1      line read
lr_line           in    7      line
lr_dest           in    1      0 fab_req_wr_data, 1 s2m_drs_data
dz_valid          in    1      s2m_drs_data of zero
fr_valid          in    1      free a line
fr_line           in    7      line
fab_req_wr_data   out   512    top-level port
s2m_drs_data      out   512    top-level port
================  ====  =====  =================================================

The top never sends a send action, a DRS line read and ``dz_valid`` in the
same cycle, so one s2m_drs beat at most is formed each cycle.

5 Scan chains at the top
========================

=============  ===================================
Top port bit   Chain
=============  ===================================
0 to 3         u_bank0 to u_bank3
4 and 5        u_linedata chains 0 and 1
6 and 7        the top's own registers
=============  ===================================
