.. ============================================================================
.. integration.rst : hand-off and integration notes for the chip
.. ============================================================================

================================
Sodalite-RQC integration notes
================================

1 The block
===========

Sodalite-RQC is one hard macro, rqc_top, placed twice on each chip.  It
contains four copies of rqc_bank and one rqc_linedata, which are hardened
and placed inside it, so the chip sees a single block with one set of
views.  It is built in ASAP7 for 850 MHz at the SS corner.  Its ports,
registers, ordering rules and reset behaviour are specified in
*Sodalite-RQC ports, registers and ordering*, called the interface
specification below, and its structure, budgets and floorplan in
*Sodalite-RQC specification*.

Two revisions ship.  The current stepping takes the base revision.  The
next stepping takes the second revision, in which the DMA engine to the
north takes a strip of 8% of the block's height.  Both revisions have the
same RTL and targets, and the same south, east and west pins at the same
positions (section 5).

2 Hand-off views
================

2.1 Files
---------

``make handoff`` gathers the views of every level of both revisions from
their final layouts into ``build/handoff/base/`` and ``build/handoff/r2/``,
with the SHA-256 of each file in ``base.sha256`` and ``r2.sha256``.  The
files of the base are given in the following table.  The second
revision's files carry the suffix ``_r2`` (``rqc_top_r2.lef``,
``rqc_bank_r2.spef`` and so on), while the modules in them keep the names
rqc_top, rqc_bank and rqc_linedata.

=============================  ==============================================
File                           Content
=============================  ==============================================
rqc_top.gds                    merged layout of rqc_top with its partitions
                               and SRAM macros
rqc_top.lef                    abstract of rqc_top with its pins, routing
                               blockages up to M7 and supply pins on M8 and
                               M9
rqc_top_SS.lib, _TT.lib,       timing views in func mode at the slow (SS,
_FF.lib                        0.63 V, 100 C), typical and fast corners
rqc_top_shift_SS.lib,          timing views in shift mode at SS and FF
rqc_top_shift_FF.lib
rqc_top.func.sdc,              constraints of the block in each mode,
rqc_top.shift.sdc              written from the final layout (section 2.2)
rqc_top.v, rqc_bank.v,         final netlists with every placed cell, fill,
rqc_linedata.v                 decap and tap cells included, for LVS
rqc_top.logic.v,               the same netlists without physical-only cells,
rqc_bank.logic.v,              for timing and gate-level simulation
rqc_linedata.logic.v
rqc_top.spef, rqc_bank.spef,   extracted parasitics of each level (ASAP7 has
rqc_linedata.spef              one set of extraction rules for every corner)
=============================  ==============================================

The top's netlist instantiates rqc_bank four times (u_bank0 to u_bank3)
and rqc_linedata once (u_linedata).  For flat timing or simulation, the
chip reads the three netlists together and each partition's SPEF once for
each of its instances (``read_spef -path u_bank0 rqc_bank.spef``).

The Liberty views are written from constraints without the input driver
that the block's own sign-off assumes, so the chip adds its real drivers.
Each corner's view is written in a session of its own, so that the fast
view carries the fast corner's clock-to-output.  The shift views hold the
scan ports' setup, hold and clock-to-output at 100 MHz with scan_en and
test_mode held at 1.

The SRAM macros have a typical view only.  The partitions time every path
into or out of an SRAM with that view and a 10% derate at every corner, so
the figures that rest on it (the partitions' setup and hold at the SRAM
pins, and the clock-to-output of paths from an SRAM) are estimates.  A
flat timing run of the chip applies the same derate to the SRAM cells
(``set_timing_derate -cell_delay -late 1.1`` and ``-early 0.9`` on
``fakeram*`` and ``fakeregfile*``).

2.2 Constraints
---------------

Each hand-off SDC is written by the layout tool's ``write_sdc`` in a
session of the final layout of the top, after the mode's constraints have
been read as the block's sign-off reads them.  It holds only standard SDC
commands on the ports and register pins of rqc_top: the clocks with their
uncertainty, the derates, the case analysis of the mode, the input driver
(BUFx2) and output load (5 fF), the port budgets of section 3.2, and the
exceptions below.  Each port budget names the clock and the register whose
clock pin lies nearest the mean clock arrival of the top's registers at
that layout, as ``-reference_pin``, so the budgets count from the same
edge as in the block's sign-off.  The SDC reads no file and no variable.

The exceptions and their reasons are given in the following table.

================================  ===========================================
Exception                         Reason
================================  ===========================================
set_max_delay 1176 ps from        The reset asserts asynchronously at its
rst_n and presetn, no hold        synchronizer, so its delay is bounded to
                                  one clk period and it has no hold relation
                                  to either clock.
set_max_delay 1176 ps between     clk and pclk are asynchronous.  Request
clk and pclk, each way, no hold   and acknowledge pass through two-flop
                                  synchronizers, and address and data stay
                                  stable while the request is up.
================================  ===========================================

A plain STA session that knows only these files and the kit's Liberty
reads each revision's three logic netlists, its SPEF and the SDC of each
mode with no warning or error from the netlists on (``make handoff-sta``,
run record *Hand-off files in a plain timing session*).  The kit's
Liberty files give warnings of their own as they are read.  In release
1.2's clean-checkout ``make signoff`` it passed with worst setup and hold
slacks of 41.8 and 22.8 ps (base, func), 5,102.9 and 29.7 ps (base,
shift), 14.0 and 26.3 ps (second revision, func) and 8,851.0 and 33.9 ps
(second revision, shift).

2.3 Revisions
-------------

The two revisions are given in the following table.

===========  ====================  ====================  ====================
Revision     Outline (um)          Partitions (um)       Views
===========  ====================  ====================  ====================
base         409.968 x 186.570     banks 99.792 x        ``build/handoff/base``
                                   83.970, rqc_linedata
                                   241.920 x 74.520
r2           409.968 x 171.450     banks 99.792 x        ``build/handoff/r2``
                                   78.030, rqc_linedata
                                   241.920 x 70.470
===========  ====================  ====================  ====================

Both outlines have their south-west corner at the origin.  The second
revision's north edge lies 15.120 um further south, and its DMA strip
above that edge belongs to the chip.

Release 1.2 (commit a381228) is the current release, and that commit's
``make handoff`` gives its views; the README gives the verdicts of its
clean-checkout ``make signoff`` (run record *Equal-mix throughput and the
issue-stage mend*).  Releases 1.0 (commit 1ebb388) and 1.1 (commit
6574d9c) keep the same top outlines, pins and budgets.  The second
revision's spine crosses 73.4% of the M4 tracks between u_bank2 and
u_bank3, more than the plan's 70%, which the sign-off command does not
judge and which stays open in the list of open items, ``tb/pending``.

3 Clocks and resets
===================

3.1 Boundary conditions
-----------------------

The clock, reset and test ports enter on the west edge.  The chip drives
them as in the following table.

==========  ==================================================================
Port        Requirement
==========  ==================================================================
clk         850 MHz in func, 100 MHz in shift, running while rst_n is
            asserted and when it is released
pclk        100 MHz, asynchronous to clk, running while presetn is asserted
            and when it is released, and may stop while no APB access is in
            flight and rst_n stays high
rst_n       asserted at any time for at least 32 clk cycles, with no timing
            relation to clk
presetn     asserted at any time for at least 4 pclk cycles, with no timing
            relation to pclk
test_mode   0 in func, 1 in scan modes, where it bypasses both reset
            synchronizers so that rst_n and presetn reach the flops directly
scan_en     0 in func, 1 in shift, where it also opens every clock gate
scan_in     8 chain inputs, scan_out 8 chain outputs, used in scan modes only
==========  ==================================================================

Each reset may be asserted alone or with the other.  Section 3 of the
specification derives the minimum lengths and gives what each reset does
alone.  Two effects concern the chip directly.  The block's valid and credit
outputs follow the state before rst_n for up to 6 clk edges after it is
asserted, until the reset reaches the port registers.  After rst_n is
released, an APB access whose setup phase starts within 4 pclk cycles
after the release can still complete with PSLVERR, and software repeats
it.

3.2 Boundary timing
-------------------

Every port except the clocks and resets is registered inside the block.
The budgets outside the block, counted from the mean clock arrival at the
block's port registers, are given in the following table.  Each input is
timed with a BUFx2 driver and each output with a 5 fF load.

=========================  ==========  ==============================
Ports                      Clock       Input and output delay
=========================  ==========  ==============================
m2s_*, s2m_* (CXL.mem)     clk         470 ps
fab_* (fabric)             clk         590 ps
apb_*                      pclk        4.5 ns
sb_* (sideband)            clk         470 ps
=========================  ==========  ==============================

sb_irq and sb_idle are level signals in the clk domain.  A receiver in
another clock domain synchronizes them itself.

The budgets count from the mean clock arrival at the top's own registers.
The top's clock tree clocks each partition's registers with the top's own,
since it balances each partition's clock pin against the mean arrival of
the partition's registers, so the mean over every register of the block
lies within a few picoseconds of the top's.  The ports meet the budgets
against that flat mean as well (``make flat-timing``), with no margin on
top of them.  The views and the SDC in the hand-off carry the budgets of
the table.

The Liberty views carry the block's clock tree as the latency from the clk
pin to its registers (min_clock_tree_path and max_clock_tree_path), which
the chip's tree balances against.  The following table gives both
revisions' figures at a sharp rising clock edge, read from the views that
``make views-rqc_top`` and ``make views-rqc_top_r2`` wrote in release
1.2's clean-checkout ``make signoff``.  A slower edge at the pin adds up
to about 46 ps at SS.

======  ==================  ==================
Corner  Base (ps)           Second revision (ps)
======  ==================  ==================
SS      441 to 519          401 to 495
TT      333 to 389          298 to 369
FF      270 to 317          238 to 297
======  ==================  ==================

4 Channel peers
===============

4.1 Duties
----------

The host link and the network stop are the peers of the block's channels.
They keep the following rules, which the interface specification (sections
3.3 and 4) states for the block.

* A sender sends a beat only while it holds a credit, and after a reset it
  starts from zero credits and counts the credits that the receiver returns
  one per cycle.
* While rst_n is asserted, each peer holds its credit counts for the block
  at zero and ignores the block's valid and credit outputs.
* After rst_n rises, each peer returns its first credit on the seventh
  rising clk edge or later, because the block does not count a credit that
  arrives earlier (interface specification, section 4.2).  A peer that
  waits for the block's first credit on the same interface meets this.
* The transport engine delivers no response to a request that the block
  sent before the end of rst_n.  Responses otherwise return with the tag of
  their request, in any order.
* A fetch-add adds 1 to one 32-bit word atomically and returns the old
  value.
* A slot write becomes visible in remote memory as one unit, so a reader
  that sees the new sequence word also sees the new entry.  It is posted
  and gets no response.

4.2 Credits for the target rate
-------------------------------

One operation per cycle holds only if every channel's credits cover its
credit loop.  The loop is the number of cycles from a beat reaching the
receiver, through the credit that frees its place, to the next beat that
this credit allows.  For a channel with *C* credits that carries *r* beats
per cycle, the loop must be at most *C* / *r* cycles.  The following table
gives the bound for the channels that the block receives, at the rates of
section 5 of the specification.

==============  =======  ======================  ======  ================
Channel         Credits  Traffic                 Rate    Loop at most
==============  =======  ======================  ======  ================
m2s_req         8        equal mix               0.5     16 cycles
m2s_req         8        loads alone             1.0     8 cycles
m2s_rwd         4        equal mix               0.5     8 cycles
fab_rsp_atom    8        equal mix               1.0     8 cycles
fab_rsp_rd      8        equal mix, no retries   0.5     16 cycles
==============  =======  ======================  ======  ================

The block's own part of each loop is taken from the latency run once it
exists, and the peer's part is what remains.  For the channels that the
block sends, each peer grants at least *r* times its own loop in credits,
with *r* of 1.0 on fab_req_atom and 0.5 on s2m_ndr, s2m_drs, fab_req_wr
and fab_req_rd, plus the re-read rate on fab_req_rd.

5 Pins and power
================

5.1 Pins
--------

The south edge carries every wide interface in the network stop's port
order from west to east: M2S Req, M2S RwD, S2M NDR, S2M DRS, fabric request
and fabric response.  Within each channel the 512-bit data comes last, and
the four data buses lie under rqc_linedata.  The clock, reset, test, scan
and APB pins are on the west edge, the sideband pins on the north edge, and
the east edge has none.  Section 6.2 of the specification gives the pin
counts, layers and pitch, and each revision's LEF gives every pin's layer
and rectangle.

In the second revision every south and west pin keeps its exact position,
layer and shape, so the chip's routing to those edges serves both
revisions.  ``make pins-compare`` compares every south, east and west pin
of the two final layouts (name, layer and rectangle) and fails on any
difference or missing pin.  Only the sideband pins move, with the north
edge, by 15.120 um.

5.2 Power
---------

The block has one supply, VDD and VSS.  Its top-level grid carries power
on M8 and M9 over the whole block, and its supply pins are the M8 and M9
straps.  The chip's grid joins the M9 straps from above.  The block's
static IR drop is held to 3% per rail from those straps down, 2% in the
top's own grid and 1% in each partition.  The drop in the chip's grid above
the straps is the chip's own.  The twelve SRAM macros draw 24 mW together,
half of it in rqc_linedata under the middle of the south edge.

6 Software
==========

The rules for software are given in section 5.4 of the interface
specification, and the registers in its section 6.  The block is brought
up in the following order.

1. Release rst_n and presetn after their minimum lengths, and wait 4 pclk
   cycles after the release of rst_n before the first APB access.
2. Write ``LIMITS`` of each bank if its reset values do not suit.
3. For each ring, initialize tail, head and sequence words in remote memory
   as section 2 of the interface specification gives, then write
   ``DESC_LO``, ``DESC_HI``, ``TAIL`` and ``HEAD`` of its bank and the
   ``QCMD`` command that writes and enables the queue.
4. Write ``WINDOW_LO``, ``WINDOW_HI`` and ``IRQ_ENABLE``, and then set
   ``CTRL.WINDOW_EN``.

After every rst_n all queues are disabled.  A ring that other blocks also
use is recovered only after every user of it has stopped, by initializing
it again and repeating steps 3 and 4 in every block that uses it.
