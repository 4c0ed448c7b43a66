.. ============================================================================
.. 2026-12-26-top-clock-tree-leaves.rst : top clock trees, partition repair buffers
.. ============================================================================

=====================================================
Clock tree leaves at the top
=====================================================

1 Where the tops' clock buffers go
==================================

Release 1.1 (commit 6574d9c) left the tops' clock trees over the budget
of the specification (section 5.7.4: 580, 570 to 600, for clk and pclk
together): 734 buffers at the base top and 800 at the second revision's.
Release 1.0 had 587 in each.  The tree stage's log of release 1.1's
closing run gives the form of the base top's clk tree:

* 5,611 registers under 536 leaf buffers, 10.5 registers a leaf, where the
  specification counts about 12 at the top and about 470 leaves;
* fan-outs of 7 to 14 on 309 of the 480 tree nets that the stage's
  fan-out count lists;
* leaves aiming at a register slew of 37.5 ps at SS, the libraries' own
  pace, where the bound that the top gives the tree is 60 ps
  (``clock_max_slew``);
* 13 levels from the port to the deepest register.

The top has 138 clock gates, each of which drives one buffer of the tree,
and its registers lie spread over its regions rather than packed as in a
partition.  Leaves that aim at 37.5 ps and gather registers only within
the tree builder's default span therefore stop at small clusters.  The
second revision, placed at a density of 0.30 on a die 15 um lower, spreads
its registers further (595 leaves).

2 Attempts at the tree stage
============================

Each attempt built the tree stage of both tops again on the placed layouts
and the partitions' views of the closing run of commit 6574d9c, with
everything else as in that commit.  Buffers are clk and pclk together;
setup is the worst slack at SS after the stage's repair, in ps; hold
buffers are those of the stage's hold repair.

==========================  =======  ======  =====  =======  =======  ======  =====  =======
Attempt                     Base top                         Second revision's top
--------------------------  -------------------------------  -------------------------------
\                           Buffers  Leaves  Setup  Hold     Buffers  Leaves  Setup  Hold
                                                    buffers                          buffers
==========================  =======  ======  =====  =======  =======  ======  =====  =======
Release 1.1 as built        734      536     84     1,160    800      595     68     1,018
Leaves aim at 48 ps         654      514     104    1,103    684      515     87     1,470
48 ps, span 100 um          582      458     91     1,099    628      481     76     1,171
48 ps, span 150 um          604      460     101    1,039    653      486     71     1,169
48 ps, span 200 um          611      446     87     1,011    498      370     115    1,044
48 ps, span 150 um, 32      584      442     108    1,034    644      484     55     1,147
registers a leaf at most
==========================  =======  ======  =====  =======  =======  ======  =====  =======

48 ps is 4/5 of the bound of 60 ps, the aim that the tree builder takes
for the bound itself.  The span is the largest extent of one leaf's
cluster of registers.  The counts do not fall steadily with the span: the
tree builder's clusters and its upper levels change shape from one span to
the next, so that the second revision fell to 498 at 200 um while the base
rose to 611.  Both revisions took one setting, 48 ps and 100 um (commit
6c6efae, taken back in commit a382c2e, section 4).  The span of 100 um was
the first one tried, and the only one that put the base within its
range.  It is not derived: over both tops,
200 um gives fewer clock buffers (1,109 against 1,210) and fewer hold
buffers, and the second revision's setup is better with it (115 against
76 ps).  A single placement of each top does not rank spans whose counts
lie 20 to 30 buffers apart, since another placement moved the base by 50
(below).  The second revision's tree, at 628, stays over its range.  The
settings gave the same buffers at 4 and 8 threads.

The hold buffers of the tree stage fell by 61 in the base and rose by 153
in the second revision, where the tree's 172 fewer buffers save 19 cells
in all.  The spread of the registers' clock arrivals by the timer, derates
included, widened from 79.2 to 95.9 ps in the base and from 89.3 to
99.2 ps in the second revision, and the tree's own skew estimate rose from
18.0 to 29.5 ps and from 26.2 to 29.1 ps.  That is over the skew bound of
25 ps that the top gives the tree, which the tree builder reports and
lets pass, as it did with release 1.1's own trees once its allowance
for routing is added.  The insertion delay rose by about 33 ps at SS (base
clk latency 201.9 to 494.4 ps before, 227.9 to 528.3 ps after, on
placement estimates).  Sign-off's clocks check on the routed layouts
judges the port registers' arrivals and the clock slew (section 4).

An earlier try, not in the table, gave every level's leaves the 48 ps aim
at 4 threads, so that the partitions were built again too; its base top
had 604 buffers.  It is not comparable with the rows above, since its
partitions' views differed.

3 The partitions' repair buffers
================================

The run record *Buffer recovery: second layouts* (section 4) left the
partitions' repair buffers over their budgets (about 260 in a bank and 380
in rqc_linedata, specification section 5.7.3) with one attempt taken back:
keeping none of the timing-driven placement's buffering, after which the
repair on the global routes swapped 4,934 cells of a bank to LVT.  A count
of the placed bank of commit 6574d9c follows each ``rebuffer`` cell back
through the buffers ahead of it to the gate or port that drives the tree:

* 1,637 such buffers in all, on 766 trees;
* 292 on scan_en (the specification's budget for a bank's scan_en tree is
  204);
* 475 on trees of one buffer and 342 on trees of two, each on an ordinary
  logic net;
* 353 logic nets of the bank have more than 24 sinks, the fan-out limit
  that placement set on the whole design, and would need about 1,100
  buffers at that limit alone.

The placer's design repair, at the first of its two passes, added 3.5% of
the bank's cell area.  Two further attempts were built through the tree
stage in a working copy, bank and rqc_linedata, at 8 threads:

=================================  ==========  ==========  =========  ==========  ==========  =========
Attempt                            rqc_bank                           rqc_linedata
---------------------------------  ---------------------------------  ---------------------------------
\                                  Placement   Cells at    Setup at   Placement   Cells at    Setup at
                                   buffers     the tree    SS (ps)    buffers     the tree    SS (ps)
=================================  ==========  ==========  =========  ==========  ==========  =========
Commit 6574d9c                     1,637       25,248      40         2,984       25,877      115
Fan-out limit on scan_en,          1,355       25,020      40         2,569       25,266      106
test_mode and rst_n only
Only the placer's later pass kept  1,737       25,297      44         2,425       26,219      123
=================================  ==========  ==========  =========  ==========  ==========  =========

* With the fan-out limit on the three ports alone, the bank's scan_en tree
  fell to 191 buffers and the bank's buffers by 282; 1,100 buffers stay on
  logic nets.  This is the better of the two, and still five times the
  budget.
* Keeping only the placer's later repair pass (at an overflow of 0.18)
  gave more buffers in the bank, and in rqc_linedata fewer buffers but 340
  more cells at the tree and 5 ps of hold missed at FF.

Neither is in the flow.  The first was found after the closing run of the
tree change had started; it changes every partition's layout and the tops'
placement with them, and would need a closing run of its own, which
section 4 shows can fail by chance on the bench's random start state.
The partitions' repair buffers therefore stay listed, after three
attempts.
The budget counted the long nets, the scan_en trees and the port buffers,
and no buffering for timing: the first attempt showed that the placed
partitions need speed that these buffers give more cheaply than LVT cells,
so the budget of section 5.7.3 is low for them.

4 Closing run of the tree change
================================

``make signoff`` ran from a clean clone of commit 6c6efae at 19:12 UTC,
at 8 threads, as for release 1.1.  The four partitions' final DEFs came
out with the same SHA-256 as release 1.1's, and the tops' placed DEFs
too.  The tops' final layouts then gave:

=======================  ============  ============  ============  ============
Figure                   rqc_top,      rqc_top,      rqc_top_r2,   rqc_top_r2,
                         release 1.1   6c6efae       release 1.1   6c6efae
=======================  ============  ============  ============  ============
Clock tree buffers       734           582           800           628
Hold buffers             1,753         1,128         1,039         1,190
Repair buffers           7,980         8,143         9,284         9,266
Placed cells             22,618        22,022        23,260        23,217
Input port hold buffers  1,163         1,099         1,011         1,153
Partition input hold     576           0             0             0
buffers
Flat setup at SS (ps)    43.5          43.5          33.3          17.9
Flat hold at FF (ps)     5.3           5.3           5.0           5.7
Spine's worst cut        65.9%         65.1%         74.8%         76.2%
=======================  ============  ============  ============  ============

The counts are those of the cells check and the hold chain count on the
final layouts.  The second revision's flat setup fell to 17.9 ps: its
worst path runs from a register of u_bank0, clocked at 530.3 ps, to
``u_answers.verdict_tag[6]`` of the top, clocked at 464.9 ps, since the
wider tree clocks some of the top's registers earlier.  The pins and
outline of both tops were equal to release 1.0's (the script of run
record *Buffer recovery: second layouts*, section 7).  Scan shift, the
four-state check, the pin comparison, the hand-off check and the base's
layout checks passed.  The partitions' four record runs passed (SIGNOFF
PASS, 28 checks each).

The tops' record runs did not pass.  The second revision's failed the
gate-level simulation::

    FAIL  gatesim      23 of 24 items passed, 1834 s
            fail final/test=reset_min: fails from seed3: %Error: rqc_linedata.sv:170: Assertion failed in rqc_tb.dut.u_u_linedata.action_has_beat: 'assert' failed.

The test starts each reset from a random state: it drives the block for
24 cycles with rst_n high and the bench's checks off, and only then
asserts the resets.  The assertion fired 18 ns in, within those cycles
and before any reset, where rqc_linedata's state is still the random one
and its rst_n port is already high.  Its guard (``rst_n && vd_active``)
does not exclude state that no reset has yet set, so whether a seed
fails depends on which random values the netlist's registers draw, and
the new netlist of the top drew others than release 1.1's.  Seeds 1 and
2 and the all-ones start passed.  The failing run ended at 20:53, before
the disk filled (below), and the same command, run again alone on the
same bench binary, failed the same way.  The bench and the RTL are locked for
this release, so the weakness is listed, not fixed; any later layout of
a top can meet it.

While both tops' runs went on beside the partitions' release runs, the
machine's disk filled at about 20:55, and the runs that were writing
stopped with errors: the base top's after 25 checks had passed (a DRC
window's log was left empty at 20:55), the second revision's in its
mutants check, and the four partitions' release runs in their bench
builds.  Space was freed, and
nothing was run again, since the second revision's failure stands on its
own.

Commit a382c2e takes the leaf settings back, and commit 46db927 the
hook's arguments, so that the flow is release 1.1's again.  The tops'
clock trees stay listed after three attempts: the leaf aim alone (654 and
684 buffers at the tree stage), the aim with a span of 100 um (582 and
628 on the final layouts, the second revision over its range, and the
gate-level failure above), and other spans (604 to 611 in the base, 498
to 653 in the second revision, no span within both ranges).
