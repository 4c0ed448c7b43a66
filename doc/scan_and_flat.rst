.. ============================================================================
.. scan_and_flat.rst : scan shift simulation and flat timing
.. ============================================================================

==========================================
Sodalite-RQC scan shift and flat timing
==========================================

1 Scan shift simulation
=======================

1.1 Method
----------

``scripts/scan_shift.py`` checks every scan chain of a level on its
netlist.  It reads the chains of the level from ``flow/LEVEL/settings.tcl``
and walks each one back from its scan_out port, through buffers,
inverters and the SI pin of each scan flop, to a scan input.  At the top,
chains 0 to 5 carry no setting of their own.  They are paired by bit, and
the walk enters each partition at its scan_out pin and leaves it at the
scan_in pin that the partition's own walk ends on.  The walk fails when a
net is undriven or tied, when it is driven by any other cell, when it
ends on another scan_in than its pair, or when a scan flop lies on no
chain or on two.  The walk gives each chain's length in flops and its
count of inversions (one for each SDFH, whose only output is QN, and one
for each inverter).

The netlist is then simulated in four states from X, in shift mode.  The
testbench ``tb/scan/rqc_scan_tb.sv`` holds scan_en and test_mode at 1 and
both resets released, ties every other input low and drives each chain on
its own clock.  clk runs at 10 ns and pclk at 13 ns, so that a flop on
the other clock than the rest of its chain breaks the pattern.  Each chain
takes 256 bits: a walking one in 32 zeros, a walking zero in 32 ones and
192 random bits.  Bit n must appear at scan_out exactly L cycles after it
was loaded, for a chain of L flops, inverted when the count of inversions
is odd.  An unknown value counts as a mismatch.

The cell models are the kit's Verilog models, copied into the build
folder once for each threshold.  The copy delays each flop output by
20 ps, because the models switch in zero time and a flop on a deeper
clock branch could otherwise load the value that its neighbour took on
the same edge.  Without the delay the simulation gave the same results on
the netlists of the first scan runs, and it has not been run without the
delay on the release netlists.  The SRAMs run on the behavioural models of
``rtl/models``.

1.2 Results
-----------

The chains measured are listed in the following table.  They come from
the final netlists of every level of both revisions, which ``make signoff``
checks (run record *Closing sign-off from a clean checkout*).  Every chain
passed all 256 bits, and no scan flop lies outside a chain.  The second
revision's chains hold the same flops, and its layouts give them other
counts of inversions.

===============  ================  =====  =====  ==========  ======
Level            Chain             Clock  Flops  Inversions  Result
===============  ================  =====  =====  ==========  ======
rqc_bank         scan_out          clk     4559        4853  pass
rqc_linedata     scan_out[0]       clk     4197        4207  pass
rqc_linedata     scan_out[1]       clk     4198        4234  pass
rqc_top          scan_out[0] to 3  clk     4559        4853  pass
rqc_top          scan_out[4]       clk     4197        4207  pass
rqc_top          scan_out[5]       clk     4198        4234  pass
rqc_top          scan_out[6]       clk     5590        5590  pass
rqc_top          scan_out[7]       pclk      78          78  pass
rqc_bank_r2      scan_out          clk     4559        4843  pass
rqc_linedata_r2  scan_out[0]       clk     4197        4201  pass
rqc_linedata_r2  scan_out[1]       clk     4198        4228  pass
rqc_top_r2       scan_out[0] to 3  clk     4559        4843  pass
rqc_top_r2       scan_out[4]       clk     4197        4201  pass
rqc_top_r2       scan_out[5]       clk     4198        4228  pass
rqc_top_r2       scan_out[6]       clk     5590        5590  pass
rqc_top_r2       scan_out[7]       pclk      78          78  pass
===============  ================  =====  =====  ==========  ======

The self test runs the cases of ``tests/cases/scan/cases.txt`` on copies
of the bank netlist, in which ``cut_chain.py`` ties one pin of the
middle flop of the chain low.  It was last run on the bank's netlist from
before the entry-rule change, whose chain held 4557 flops, and not on the
release netlist.  The outcomes are given in the following table.

==========  =====================================  ========  ======
Case        Change                                 Expected  Result
==========  =====================================  ========  ======
intact      none                                   pass      pass
si_cut      SI of flop 2278 of 4557 tied low       fail      fail
se_low      SE of the same flop tied low           fail      fail
==========  =====================================  ========  ======

The SI cut fails in the walk.  The SE case passes the walk and fails in
simulation, with all 256 bits wrong.  A copy of the placed top with one
flop of chain 7 moved to clk also failed, with 92 of 256 bits wrong.

2 Flat timing
=============

2.1 Method
----------

``flow/checks/flat_timing.tcl`` times rqc_top with its partitions as one
design.  It links the top's netlist with the final netlists of rqc_bank
and rqc_linedata, keeping the partitions as modules, and reads each
partition's SPEF under every instance of it (``read_spef -path``), then
the top's own SPEF.  The constraints are those of the top in each mode,
read after the clock tree is declared built, so that port budgets count
from the mean clock arrival over the registers of every level.  Each mode
and corner (func and shift, SS, TT and FF) runs in a session of its own.

A run fails when a partition instance is not linked to its netlist, when
a cell with a function has no timing view, when a SPEF is missing, when
more than 2% of a level's nets have no parasitics or have loads that no
resistor reaches, when a constraint matches nothing, or when setup or hold
slack is negative.  Each run still writes its report, which gives the
annotation by level, worst slack, total negative slack and violating
endpoints for setup and hold, the latency of every register clock pin by
clock and level, the clock skew between registers joined by a path, and
the ten worst setup and hold paths.  Latencies carry the derates of the
constraints.  The spread of a level is taken over late arrivals alone.
The summary ``summary.csv`` holds one row for each mode and corner.

The self test times the bank alone against its own constraints at TT,
with its SPEF whole (expected to pass), with every second net left out by
``tests/cases/scan/cut_spef.py`` and with no SPEF (both expected to
fail).  All three cases gave the expected result.  Timed alone at SS
with its whole SPEF, the bank gave 46.4 ps of setup slack and 37.9 ps of
hold slack, which agreed with the 0.046 ns and 0.038 ns of its own final
stage.  The self test and this comparison were run on the bank's layout
from before the entry-rule change, and not on the release layout.

2.2 Results
-----------

The results on the final layouts of every level are listed in the
following table.  They come from the ``make flat-timing`` that ``make
signoff`` runs (run record *Closing sign-off from a clean checkout*).
Every level was annotated, with at most 0.04% of its nets left without
parasitics.  Both modes pass at every corner.

=====  ======  =========  ==========  =========  ==========  ===========  ======
Mode   Corner  Setup WNS  Setup       Hold WNS   Hold        clk latency  clk
               (ps)       endpoints   (ps)       endpoints   max (ps)     spread
=====  ======  =========  ==========  =========  ==========  ===========  ======
func   SS           26.1           0       37.8           0        582.9    90.5
func   TT          185.2           0       20.2           0        434.1    64.8
func   FF          262.8           0        9.0           0        348.8    50.1
shift  SS         4595.8           0       37.8           0        582.9    90.5
shift  TT         4888.0           0       20.2           0        434.1    64.8
shift  FF         5048.9           0        9.0           0        348.8    50.1
=====  ======  =========  ==========  =========  ==========  ===========  ======

The arrival of clk at SS, from the earliest early to the latest late
arrival at the flops of each level, is given in the following table.
The partitions' trees add no more than 38.6 ps of spread, and the latest
arrivals of the five partitions lie between 531.1 and 556.9 ps.

============  =====  ===========  ===========  ===========
Level         Flops  Earliest     Latest       Late spread
                     (ps)         (ps)         (ps)
============  =====  ===========  ===========  ===========
rqc_top        5606        452.9        582.9         68.1
u_bank0        4559        466.1        556.9         23.0
u_bank1        4559        453.9        544.1         23.0
u_bank2        4559        445.5        534.8         23.0
u_bank3        4559        446.2        535.6         23.0
u_linedata     8395        429.5        531.1         38.6
all           32237        429.5        582.9         90.5
============  =====  ===========  ===========  ===========

The worst setup paths at SS are the top's fabric request outputs
(``fab_req_atom_addr[35]``, 26.1 ps).  The worst hold path in func at
FF runs from the APB input ``apb_pwdata[17]`` into the APB unit's request
register (9.0 ps), and at SS lies inside u_bank1's tracker (37.8 ps).  In
shift mode the worst setup paths run from ``rst_n`` to the top's reset
distribution flops, and the removal checks of the reset synchronizers
pass.  They had failed on the first routed top, because the tester's edge
is taken at the mean clock arrival while the synchronizers' clock comes
later, and a hold repair in shift mode on the routed database closed them
(run record *First full pass of every level*).

The second revision's top gives the figures in the following table
(``make flat-timing REVISION=_r2``, in the same run).  Its worst setup
path at SS ends in u_bank1 (``saved_early``), and its worst hold path in
shift mode at FF runs from ``rst_n`` to the reset distribution flop
``u_reset.bank_rst_n[0]``.

=====  ======  =========  ==========  =========  ==========  ===========  ======
Mode   Corner  Setup WNS  Setup       Hold WNS   Hold        clk latency  clk
               (ps)       endpoints   (ps)       endpoints   max (ps)     spread
=====  ======  =========  ==========  =========  ==========  ===========  ======
func   SS           33.5           0       31.5           0        577.8   109.5
func   TT          219.4           0       15.3           0        428.9    82.7
func   FF          317.4           0        9.3           0        343.8    68.3
shift  SS         4683.2           0       31.5           0        577.8   109.5
shift  TT         4931.1           0       15.3           0        428.9    82.7
shift  FF         5064.3           0        5.7           0        343.8    68.3
=====  ======  =========  ==========  =========  ==========  ===========  ======

3 Make targets
==============

The targets are listed in the following table.  ``SCANFLAT_FROM`` names
the build folder that the layouts are read from, and results go to
``build/scanflat``.

======================  ======================================================
Target                  Action
======================  ======================================================
scan-shift-LEVEL        walk and simulate every chain of one level
scan-shift              the same for every level
scan-shift-selftest     the scan cases on copies of the bank netlist
flat-timing             flat timing in every mode and corner, and the summary
flat-timing-selftest    the flat timing cases on the bank alone
======================  ======================================================
