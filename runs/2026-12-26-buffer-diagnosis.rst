.. ============================================================================
.. 2026-12-26-buffer-diagnosis.rst : sources of the final layouts' buffers
.. ============================================================================

==========================================
Where the final layouts' buffers come from
==========================================

1 Layouts and method
====================

The final layouts of release 1.0 hold about 40,000 buffers beside some
115,700 logic cells.  Hold repair placed 6,977 of them at rqc_top, 5,229 in
rqc_linedata, 793 in each rqc_bank, 8,577 at rqc_top_r2, 7,226 in
rqc_linedata_r2 and 861 in each rqc_bank_r2.  The top's repairs for slew,
load, length and timing placed 12,734 more (7,177 ``rebuffer``, 3,925
``load_slew``, 431 ``max_length``, 156 ``wire`` and 1,045 ``port_buf``).
This record traces each class to the paths that it serves and to the step
that placed it.  No layout was rebuilt and no stage database was written.

The layouts read are those that the release judged (final DEF digests
6185c658a953, f923fcbcf8d9, 17b7eae28e9a, 2b466be2ab96, ec0367fa1283 and
fbca9fe34a5a for rqc_bank to rqc_top_r2).  The scripts of the following
table lie in ``flow/diagnosis/``.  Each ran in one layout session at four
threads, as ``$(call layout,...)`` calls it, with the environment that the
Makefile gives the level (``LEVEL``, ``LEVEL_DIR``, ``SDC``, ``MACRO_LIBS``,
``MACRO_LEFS``, ``TIMING_CORNERS="SS FF"``) and ``FINAL_DB``,
``FINAL_SPEF``, ``STAGE_DIR`` and ``OUT_DIR``.  Reports went to
``build/diag``.  Every script that reads a SPEF stops when more than 2% of
the nets lack parasitics, and ``hold_chains.tcl`` stopped so on the placed
bank read with the final SPEF.

=========================  ==================================================
Script                     Figures
=========================  ==================================================
``hold_chains.tcl``        hold chains by endpoint class, depth and stage;
                           slack with the buffers, and without them
``hold_buffer_delay.tcl``  delay of every hold buffer at FF and SS
``sram_clocks.tcl``        SRAM clock pins against a partition's registers
``clock_tree.tcl``         top's registers, partition pins, views' insertion,
                           branches of the tree
``flat_clocks.tcl``        registers and SRAMs of every level, timed flat
``flat_input_hold.tcl``    partitions' input chains, timed flat
``tree_target.tcl``        top's tree built in memory with shifted views
``repair_nets.tcl``        top's repair buffers by the net that they split
``net_slack.tcl``          setup slack of those nets at SS
``repeater.tcl``           delay per mm of a repeated wire, by layer
=========================  ==================================================

Without its buffers a hold chain was timed in memory after
``remove_buffers`` with the explicit list of the level's ``hold*``
instances, on placement estimates.  Extraction and the estimate differ on
the same pins with the buffers in (at the top's output ports by a median of
16 ps at FF), so each pin's slack without buffers is also given moved by
that difference.  This corrected slack, with the median delay of a BUFx2
hold buffer as placed and the flow's hold margin of 5 ps, gives the count
that each class needs.

2 Hold buffers
==============

2.1 By class and stage
----------------------

The following table gives each level's hold buffers by the endpoint that
their chain serves, as placed and as needed by the corrected slack.  Input
ports count the registers behind a level's input ports.

===============  ======  =============  =============  =============  ==========  =========
Level            Total   SRAM inputs    Input ports    Output ports   Partition   Registers
                                                                      outputs
===============  ======  =============  =============  =============  ==========  =========
rqc_bank         793     228 / 71       509 / 455      none           none        56 / 0
rqc_linedata     5,229   960 / 43       4,251 / 4,126  none           none        18 / 0
rqc_top          6,977   none           1,451 / 1,060  4,786 / 0      525 / 0     206 / 6
rqc_bank_r2      861     307 / 119      518 / 562      none           none        36 / 1
rqc_linedata_r2  7,226   694 / 30       6,527 / 4,607  none           none        5 / 3
rqc_top_r2       8,577   none           849 / 846      7,506 / 652    171 / 6     43 / 3
===============  ======  =============  =============  =============  ==========  =========

At rqc_top one chain ends on a partition input (``u_bank0/scan_in``), and
at both tops three chains (8 buffers) end on pins that no path times.  The
stages that placed the buffers are given in the following table, by the
first stage netlist that names each one.  Nearly all of the route stage's buffers came from the hold
repair on global-route parasitics, before the detailed route.

===============  =====  =====  =======================  ============
Level            place  cts    route (global, routed)   eco (shift)
===============  =====  =====  =======================  ============
rqc_bank         1      566    226 (195, 31)            none
rqc_linedata     none   4,671  558 (558, 0)             none
rqc_top          12     1,372  5,524 (5,320, 204)       69
rqc_bank_r2      none   708    153 (153, 0)             none
rqc_linedata_r2  none   4,520  2,706 (2,706, 0)         none
rqc_top_r2       none   2,154  5,699 (5,699, 0)         724
===============  =====  =====  =======================  ============

2.2 Partition inputs
--------------------

Most partition hold buffers sit behind input ports: 509 of the bank's 793,
4,251 of rqc_linedata's 5,229 and 6,527 of rqc_linedata_r2's 7,226.  The
chains are 3 buffers deep in a bank, 4.1 in rqc_linedata and 6.0 in
rqc_linedata_r2, and without them the hold is short at both corners.

::

    input_port  FF  -35.5  capture 131.6  start 111.9  op_line[0] -> op_line_q[0]$_DFF_P_/D          (rqc_bank)
    input_port  SS  -52.8  capture 222.9  start 188.2  op_line[0] -> op_line_q[0]$_DFF_P_/D          (rqc_bank)
    input_port  FF  -44.0  capture 196.8  start 168.6  m2s_rwd_data[472] -> rwd_data[472]$_DFF_P_/D  (rqc_linedata)
    input_port  SS  -61.1  capture 330.0  start 287.3  m2s_rwd_data[337] -> rwd_data[337]$_DFF_P_/D  (rqc_linedata)

A partition's inputs take a minimum delay of 0 from the reference register
near its mean clock arrival.  That register's early arrival launches the
input, the capturing register's late arrival captures it, and no
reconvergence credit is given between the two.  The 5% derates on a tree of
200 to 300 ps, the capture register's own place in the tree, the 8 ps of
uncertainty and the flop's hold then ask for 35 to 44 ps at FF and 53 to
61 ps at SS.  Each partition pays for the hold of every input itself.

Timed flat, with both partitions' netlists and SPEFs in the top, the banks'
input chains are driven by the top's registers and are not needed.  Less
the delay of their hold buffers, the chains of u_bank0 to u_bank3 have a
median flat slack of 89 to 163 ps at FF and 200 to 324 ps at SS.  One pin
of 652 would fall under 0 (u_bank0, -5.3 ps at FF), besides the scan input
that comes from a chip port.  rqc_linedata's 1,026 chains behind the wide
data inputs (``m2s_rwd_data``, ``fab_rsp_rd_data``) come straight from
chip ports, so the block's own minimum of 0 holds for them.  Flat, without
their buffers, they would miss by up to 28.1 ps at FF (median 21.3) and
23.2 ps at SS, less than in the partition alone (44.0 and 61.1 ps), mainly
because the top's port buffer on each of them (a BUFx2 of 32 ps at SS)
counts there.  They carry 4 to 5 buffers each where 2 or 3 serve.  In the
second revision the flat shortfall is 11.3 ps at most at FF, and the
chains are 6 deep.

In rqc_linedata_r2, 2,213 of the input buffers came at the route stage,
where the hold repair on global-route parasitics found 1,048 endpoints
short by up to 21.6 ps.  On the extracted layout those inputs keep 31.5 ps
of FF slack with their buffers, against 14.1 ps in the base.

2.3 SRAM inputs
---------------

The SRAM inputs take fewer buffers than the specification expected
(section 5.5 of *Sodalite-RQC specification*: 300 to 460 a bank and 2,100 to
3,200 in rqc_linedata).  A bank has 228 on 132 pins and rqc_linedata 960 on
542 pins, 1.7 to 1.9 deep.  Without them the hold is short at FF only, by
6.0 ps at most in a bank and 24.1 ps in rqc_linedata (corrected slack), and
31 of rqc_linedata's 542 pins fall under the margin.  The worst ends of
rqc_linedata lie on way 1, whose SRAM clock arrives late (section 4):

::

    sram_input  FF  -15.5  launch 169.6  capture 245.2  u_data_queue.g_place[2].data[226]$_DFF_P_/QN -> u_way1_lo.u_ram/wd_in[226]

Of the 960, 492 came in the clock tree stage on placement estimates, which
on the final layout read the SRAM inputs 16 ps worse at FF than
extraction, and 468 at the route stage on global routes.  The layout checks read 19.5 ps (bank) and
24.1 ps (line data) of FF slack with the buffers in.

2.4 The top's outputs
---------------------

The top's largest class is its output ports, 4,786 buffers on 1,217 pins,
nearly all on the wide buses that rqc_linedata drives to the south pins
(``fab_req_wr_data``, ``s2m_drs_data``).  4,674 of them came in the route
stage, from the hold repair on global-route parasitics, which stopped at
its buffer limit after 5,268 buffers.  That estimate put the top's own
registers 82 ps later at FF, and 114 ps at SS, than extraction later gave,
while rqc_linedata's clock pin moved 50 ps at FF.  The port budgets count
from a top register near the mean, so the wide outputs launched from
rqc_linedata lost about 30 ps and looked short:

::

    Startpoint: u_linedata (rising edge-triggered flip-flop clocked by clk)
    Endpoint: fab_req_wr_data[74] (output port clocked by clk)
    ...
      160.0 ^ u_linedata/clk (rqc_linedata)
      379.5 v u_linedata/fab_req_wr_data[74] (rqc_linedata)
    ...
      434.7 ^ u_fabric_req.g_pair[0].u_wr.g_bank[0].u_places.g_entry[3].u_entry.q[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    ...
      -26.8   slack (VIOLATED)

On the extracted layout these outputs have 33.2 ps of FF slack with their
buffers, and the corrected slack without them is 16.7 ps at worst, so none
is needed.  The 525 buffers on paths from partition outputs to the top's
registers came the same way (510 at the route stage) and are not needed
either (corrected slack 21.7 ps at worst).  In the second revision the
outputs carry 7,506 buffers, 6.3 deep, of which 1,320 came with the clock
tree, 5,663 on global routes and 523 in the shift-mode repair of the eco
stage.  There the corrected slack falls to -13.7 ps, 557 pins lie under
the 5 ps margin, and about 650 buffers would serve.

The estimate that the route stage used is read by ``clock_tree.tcl`` on
the global-route database, as the following table gives.  The mean is that
of the top's own registers.

=======================  ================  ================  ================
Parasitics               Mean at SS (ps)   Mean at FF (ps)   u_linedata/clk
                                                             at SS (ps)
=======================  ================  ================  ================
Clock tree stage         553.8             331.5             211.2
estimate
Global-route estimate    632.0             392.6             257.1
Final, extracted         518.1             310.1             190.3
=======================  ================  ================  ================

2.5 The top's input ports
-------------------------

The top's input ports carry 1,451 buffers on 271 pins, 5.4 deep, short at
both corners without them.  Their budget is a minimum of 0 from the
reference register, less the 20 ps of hold margin that the layout sessions
add, on a tree of some 520 ps at SS where the 5% derates alone split early
and late by about 70 ps.

::

    input_port  FF  -58.9  capture 344.5  start 299.3  m2s_req_opcode[1] -> u_ingress.req_port_opcode[1]$_DFF_P_/D
    input_port  SS  -81.5  capture 579.5  start 513.1  m2s_req_opcode[1] -> u_ingress.req_port_opcode[1]$_DFF_P_/D

The corrected slack asks for about 1,060 buffers, and 635 without the
20 ps margin.  The second revision's top asks for 846, and 424 without it.

3 Clock arrivals at the top
===========================

3.1 Means and offsets
---------------------

The following table gives the mean clock arrival of the registers of each
level, timed flat with every netlist and SPEF, halfway between the early
and the late arrival as the port budgets count them.  The offset is the
mean over every register less the top's own mean.

======================  ========  ========  ========  ========
Registers               Base SS   Base FF   r2 SS     r2 FF
======================  ========  ========  ========  ========
rqc_top (5,606)         518.1     310.1     531.6     315.3
u_bank0 (4,559)         509.7     305.2     509.6     305.2
u_bank1                 497.3     300.6     512.9     308.9
u_bank2                 488.4     294.6     528.7     317.0
u_bank3                 489.2     295.3     522.2     312.6
u_linedata (8,395)      473.3     288.9     448.5     267.8
All (32,237)            494.0     298.3     502.5     300.5
Offset                  -24.0     -11.8     -29.1     -14.8
======================  ========  ========  ========  ========

The partitions' own trees and views are given in the following table.  The
pin column is the arrival at the first cell behind the partition's clock
pin (middle, flat), and the insertion is the partition's register mean less
it.  The view gives min_clock_tree_path and max_clock_tree_path for a sharp
edge.  The register mean beside it comes from the partition alone with a
sharp clock edge, as the views are written.

==================  =======  =========  ===============  =========  =============
Partition, corner   Pin      Insertion  View min to max  Register   View max less
                                                         mean       register mean
==================  =======  =========  ===============  =========  =============
rqc_bank SS         290-312  198-199    175.7 to 209.0   191.5      17.5
rqc_bank FF         176-188  117-119    102.2 to 124.5   114.5      10.0
rqc_linedata SS     191.1    282.2      259.9 to 348.9   278.9      70.0
rqc_linedata FF     120.3    168.6      155.9 to 218.8   167.6      51.2
rqc_bank_r2 SS      317-334  192-195    170.4 to 205.1   188.4      16.7
rqc_bank_r2 FF      191-202  114-116    99.1 to 123.0    112.6      10.4
rqc_linedata_r2 SS  151.7    296.8      278.7 to 363.3   293.2      70.1
rqc_linedata_r2 FF  87.2     180.5      168.0 to 225.2   179.3      45.9
==================  =======  =========  ===============  =========  =============

rqc_linedata's view spans far more than its registers' mean would say.  How
the timing model forms that range was not traced.  In rqc_linedata it lies
13 to 24 ps above the registers' own earliest early and latest late arrival
(246.9 to 324.9 ps at SS), and in a bank it lies within them (166.9 to
219.5 ps).

3.2 How the top's tree treats the partitions
--------------------------------------------

The clock tree stage takes no partition pin off the tree (only SRAM pins
are detached), and the tree builder balances each partition's clock pin
against the insertion of its view.  In the base top all five pins hang
from the first three buffers of the tree, which feed the 5,606 registers
too, and then take branches of their own (four buffers for each bank, one
for rqc_linedata).  The top's registers lie 12 or 13 cells from the port.
The second revision's tree has the same form, one level shorter.

``tree_target.tcl`` built the tree again in memory on the placed database
with copies of the views whose tables were shifted.  It reproduced the
clock tree stage (mean 554.1 ps against 553.8 ps).  Shifting rqc_linedata's
minimum, or its FF view, changed nothing.  Shifting its SS maximum by 25 to
100 ps moved the pin and the top's registers so that the pin's arrival
plus the maximum stayed within 30 ps of the top's mean, as the following
table gives.

=========================  ===========  ============  ===================
rqc_linedata SS maximum    Pin at SS    Top's mean    Pin plus maximum
                                        at SS         less the mean
=========================  ===========  ============  ===================
as written (353.7)         210.8        554.1         +10.4
less 25 ps                 179.8        503.6         +4.9
less 50 ps                 223.1        541.0         -14.2
less 100 ps                285.3        557.3         -18.3
plus 50 ps                 125.1        534.5         -5.7
=========================  ===========  ============  ===================

The builder thus puts each pin so that its arrival plus the SS view's
maximum meets the top's registers, to within about 20 ps either way.  A partition's
registers therefore land early by about the view's maximum less their mean
(70 ps for rqc_linedata and 17 ps for a bank at SS), give or take what the
balancing leaves.  The flat means show 45 ps for rqc_linedata and 8 to
30 ps for the banks.  The FF view is not read, and the tree built at SS
scales to FF by about 0.6 for both the top's registers and the partitions',
so the offset shrinks with it.

3.3 The figure of 96 ps
-----------------------

Section 3.2 of *Sodalite-RQC integration notes* gives 96 ps at SS and 15 ps
at FF for this offset, from the release layout before the port margins.
That layout is no longer in the build folder, and its figure was not
reproduced.  The final layouts give 24.0 and 11.8 ps (base) and 29.1 and
14.8 ps (second revision).  The reference register that the budgets use
moves by 22.4 ps (early arrival) at SS and 10.9 ps at FF when the top is
timed flat.  Only a comparison of the top's reference at its late arrival
(552.9 ps) with the flat one at its early arrival (460.0 ps) gives a figure
near 96 ps on these layouts, and at FF both readings are early.

4 SRAM clocks in the partitions
===============================

The clock stage hangs each SRAM clock pin on the net one level above the
leaf of the nearest ungated register, through a BUFx8 beside the SRAM.  The
following table gives where that lands, as the middle of early and late
arrival less the partition's register mean, and the SRAM inputs' hold
buffers (summed depth of their chains).

=====================  ========  ========  =========
SRAM                   SS (ps)   FF (ps)   Buffers
=====================  ========  ========  =========
bank descriptors       +6.0      +2.1      74
bank tickets           +4.4      +1.5      154
line data way 0 hi     +26.8     +20.0     157
line data way 0 lo     +20.1     +13.9     100
line data way 1 hi     +66.7     +49.2     300
line data way 1 lo     +62.1     +45.1     457
r2 way 0 hi            +47.8     +28.0     238
r2 way 0 lo            +23.8     +17.4     159
r2 way 1 hi            +66.5     +43.8     114
r2 way 1 lo            +50.3     +30.5     229
=====================  ========  ========  =========

In the banks the SRAMs are clocked with their registers, and their inputs
need only the SRAM's own hold of 50 ps against a flop's clock to output.
In rqc_linedata the late way-1 clocks hold 757 of the 1,014 chain buffers
at SRAM inputs, and the median capture less launch there is 76 to 80 ps at
FF against 43 to 47 ps for way 0.  The SRAM clocks account for most of
rqc_linedata's SRAM-input buffers, but these are 18% of its hold buffers.
The rest serve the input ports (section 2.2).

5 Repair buffers at the top
===========================

5.1 By class
------------

``repair_nets.tcl`` follows every net from a driver that no repair placed,
through the added buffers, to its sinks.  The following table gives the
base top's classes with the half perimeter of the original net.  Hold
buffers on the same nets are counted apart.

=====================  ======  ========  =========  ==========  ====  ========  =====  ============
Class                  Nets    rebuffer  load_slew  max_length  wire  port_buf  Hold   Length p50
                                                                                       and p90 (um)
=====================  ======  ========  =========  ==========  ====  ========  =====  ============
Response broadcast     82      390       177        94          0     0         0      399, 403
Fabric requests        752     1,767     1,209      44          34    0         455    159, 300
South pins             2,500   1,457     313        61          111   1,033     6,094  14, 36
Spine                  584     957       953        35          10    4         9      157, 314
Test and reset         4       393       173        9           0     4         8      24, 374
Top's own and other    11,486  2,213     1,100      188         1     4         411    50, 158
=====================  ======  ========  =========  ==========  ====  ========  =====  ============

The response broadcast (``ratom_*`` and ``rrd_*`` to all four banks) runs
about 400 um and carries 8 buffers a net, 2 for every 100 um.  A repeated
wire at its best spacing needs 2 or 3 on that length (section 6), and these
nets keep 186 ps of setup slack at SS at worst.  The fabric requests from
the banks to the lane arbiters carry 4 a net on 159 um, with 83 ps of slack
at worst and 671 ps at the median.  In the spine the register-access bus
(``cfg_*``) carries 830 buffers on 173 nets, with a median length of
182 um and 316 um at the 90th percentile.

Of the south pins' nets, the 1,024 wide data outputs of rqc_linedata run
14 um to their pins.  Placement put a buffer in front of each port (1,066
on them in all, 982 nets with exactly one), and the routed repair added
292 more.  Each wide data input carries the ``port_buf`` that the
placement stage adds so that sign-off's port check finds a buffer in front
of the partition.

5.2 By stage
------------

The following table gives the base top's repair buffers by the stage that
placed them.

==========  ======  =====  ======  ===
Kind        place   cts    route   eco
==========  ======  =====  ======  ===
rebuffer    7,081   96     0       0
load_slew   1,126   7      2,645   147
max_length  113     0      318     0
wire        0       0      156     0
==========  ======  =====  ======  ===

The ``rebuffer`` cells come from the timing-driven global placement, whose
buffering pass added 858 um² (31% of the cells' area) at an overflow of
0.48 and kept it.  The place stage's setup repair then took out 2,484 and
added 1,878.

::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 858.266 um^2 (+30.65%)
    [INFO RSZ-0059] Removed 2484 buffers.
    [INFO RSZ-0040] Inserted 1878 buffers.

The route stage's ``load_slew``, ``max_length`` and ``wire`` cells, 3,119
together, are the kept first round of the repair on the routed design.
Its design pass put 3,118 buffers into 3,064 nets, of which 2,885 were
nets into or over the partitions that it buffers for sharper edges, a rule
of the layout tool (*Sodalite-RQC tools*, section 4) that no limit of the
project or of sign-off asks for.  The other two rounds were undone.  In the
second revision every routed round was undone, and its top's repair
buffers all date from placement.

5.3 Port registers
------------------

The following table gives the header port registers' places against their
south pins (Manhattan distance, medians) and the repair buffers between
them.

==================  =========  ========  =======  ========  =======
Channel             Direction  Base      Buffers  r2 (um)   Buffers
                               (um)
==================  =========  ========  =======  ========  =======
fab_req_atom        output     168       4        191       3
fab_req_rd          output     163       4        101       2
fab_req_wr header   output     9         0        143       3
fab_rsp_atom        input      50        1        96        2
fab_rsp_rd          input      57        2        100       2
m2s_req             input      25        0        45        1
m2s_rwd header      input      29        0        46        1
s2m_drs header      output     74        1        112       3
s2m_ndr             output     108       3        134       3
==================  =========  ========  =======  ========  =======

The base top's fabric request registers stand at x = 347 to 356 um with
their lane logic (181 to 226 um from the pins), while the fabric request
pins lie at x = 197 to 202 um, under the middle of the block.  The answer
registers of S2M stand at x = 73 to 77 um with the host logic, 70 um west
of their pins.  The distances are the same after placement and at the
final stage, so placement set these lengths and the repairs then buffered
them.

6 Budget figures
================

The hold repair uses BUFx2 and BUFx4 of RVT.  The following table gives the
cell delay of those placed (medians over every level, rise and fall
averaged, no derate), with their median load of 0.7 to 0.8 fF.

============  ==========  ==========
Cell          FF (ps)     SS (ps)
============  ==========  ==========
BUFx2 (RVT)   12.0-13.3   25.2-28.4
BUFx4 (RVT)   16.8-17.0   35.0-35.4
============  ==========  ==========

A BUFx2 gives about 11.5 ps at FF after the 5% early derate and twice that
at SS.  Where FF sets the count, as at every SRAM input and output port,
each 10 ps of FF shortfall costs about one buffer.

``repeater.tcl`` places chains of 14 repeaters at spacings of 25 to 400 um
on one layer, with the platform's layer values, and reads the delay per mm
over stages 4 to 12.  The following table gives each layer's best spacing
at SS for BUFx8, with its input slew.  The flow row is the platform's
signal wire value, which the estimates before routing use.

======  =====================  ======================
Layer   BUFx8 LVT: ps/mm       BUFx8 RVT: ps/mm
        (spacing, slew)        (spacing, slew)
======  =====================  ======================
flow    755 (100 um, 85 ps)    933 (125 um, 128 ps)
M4      657 (125 um, 96 ps)    818 (125 um, 102 ps)
M5      607 (150 um, 113 ps)   753 (150 um, 120 ps)
M6      511 (175 um, 107 ps)   640 (200 um, 141 ps)
M7      466 (200 um, 116 ps)   581 (200 um, 124 ps)
======  =====================  ======================

BUFx4 is 17 to 27% slower per mm.  The specification's 70 ps per 100 um
(section 5.6) holds for LVT repeaters on M4 and M5; RVT repeaters on M4
give 82 ps.  At FF the flow's estimate gives 515 (LVT) and 594 (RVT) ps per
mm at 75 um.

7 Causes and fixes
==================

The following table gives each class's cause and the fix at the cause that
the figures above point to.  None of these fixes has been tried.

======================  ==========================================  =========================================
Class (buffers)         Cause                                       Fix
======================  ==========================================  =========================================
Partition inputs        Minimum input delay 0 from the partition's  Give each partition input the minimum
(509 a bank, 4,251      own mean, early against late derate on      that its driver holds (a registered
and 6,527 in line       the whole tree, no reconvergence credit.    output, about 40 ps at FF), and hold the
data)                   Timed flat, bank inputs need none.          outputs to it.  The wide data inputs keep
                                                                    0 but count the top's port buffer.
Top outputs and         Hold repair on global-route parasitics,     Repair hold on the extracted routed
partition outputs       which put the top's registers 82 ps late    design only, or estimate clock nets as
(5,311; 7,677 in r2)    at FF against rqc_linedata's pin.           the clock stage does.
Top input ports         20 ps port hold margin for an offset that   Balance the partitions on their register
(1,451; 849 in r2)      is now 12 to 15 ps at FF, on a derate       mean, then drop the margin (about 425
                        split of 70 ps at SS.                       buffers at each top).
Line-data SRAM inputs   Way-1 SRAM clocks 45 to 49 ps after the     Hang each SRAM clock where its arrival
(960; 694 in r2)        registers at FF.                            matches the register leaves.
Partition clock offset  Tree balances pin plus the SS view's        Build the top's tree on views whose
(-24 ps SS, -12 FF)     max_clock_tree_path, which lies 70 ps       clock_tree_path gives the register mean
                        above rqc_linedata's register mean.         (min and max alike), kept for the tree.
Top rebuffer (7,081)    Timing-driven placement keeps the buffers   ``global_placement -timing_driven
                        of its repair pass at overflow 0.48.        -keep_resize_below_overflow 0``.
Top load_slew at        Routed repair buffers nets over the         Turn that rule off in the tool's hooks
route (3,119)           partitions for sharper edges.               (*Sodalite-RQC tools*).
Header port nets        Port registers placed with their logic,     Keep the port registers and lane logic
(about 510)             50 to 170 um from their pins.               beneath the header pins (regions).
======================  ==========================================  =========================================

8 What was not checked
======================

* The slack without hold buffers rests on placement estimates moved by the
  extraction difference on the same pins.  No layout was extracted or
  routed again without the buffers, and the needed counts assume one
  BUFx2's delay for every buffer of a chain.
* The shift mode was not analysed.  The eco stage's 724 buffers at
  rqc_top_r2 and 69 at rqc_top were placed for it, and their class above
  is that of the functional mode.
* The TT corner was not read.
* The release layout that gave 96 ps no longer exists, so that figure was
  not checked (section 3.3).
* The tree experiment ran on the base top alone, and its fit to the SS
  maximum holds to within about 20 ps.
* Whether sign-off's port check needs the buffers in front of the 1,024
  wide outputs was not checked.
* None of the fixes in section 7 was tried, and their gains are the
  figures above, not measured layouts.
