.. ============================================================================
.. 2026-12-26-buffer-recovery-second-layouts.rst : hold repair at missed ends
.. ============================================================================

=====================================================
Buffer recovery: second layouts
=====================================================

1 What changed
==============

The run record *Buffer recovery: first layouts* left the hold buffers of
the top's input ports, partition inputs, output ports and registers, and
of the SRAM inputs in a bank and in rqc_linedata_r2, over their budgets
(specification, section 5.7).  Five working builds followed, each of every
level at 8 threads in the main build, each judged by the cells check and
``flow/diagnosis/hold_chains.tcl`` on its final layouts.

=====  ==================================================  ================================
Build  Change over the build before                        Kept
=====  ==================================================  ================================
1      top hold margin 0; the nets at the SRAM inputs      no: the SRAM buffers moved one
       held through the tree stage's hold repair           cell back (63 of a bank's)
2      the nets of the SRAM inputs' logic cones held,      yes (commit 64b6644)
       back to the registers
3      the hold repairs pad only the ends that miss        yes (commit 0156a31, tools/)
4      top hold margin back to 5 ps                        yes (the flow of commit ad01804)
5      a port buffer at every switching input that meets   yes (commit 6574d9c, the flow of
       no buffer, at the end of the route stage            release 1.1; section 6)
=====  ==================================================  ================================

Build 1 held the 217 nets at a bank's SRAM pins with ``set_dont_touch``
during the tree stage's hold repair.  The repair then put its buffers on
the net one cell back, ahead of the inverter or buffer that drives the
pin: 63 of them in the bank's tree-stage layout, none on the held nets.
Build 2 holds every net of the SRAM inputs' fan-in cones back to the
registers, clock nets and port nets left out (3,438 nets in a bank), and
the routed repair mends their hold on extracted wires.

Build 2 showed the cause of most of the top's remaining padding.  Its
routed repair at the base top read two ends missing hold, the worst by
17.9 ps at a scan input of u_fabric_req, and inserted 1,331 hold buffers
(the log lines are quoted in *Sodalite-RQC tools*, section 4).  The
layout tool's hold repair keeps slack in hand at ends that meet the
margin narrowly, unless an option of its own tells it to pad only the
ends that miss (kept in ``tools/``).  Most of the 1,331 went on the 1,024
wide data inputs of rqc_linedata, whose slack without them was 0 to 12 ps
at FF.  Build 3 passes that option to the tree stage's repair and to the
routed repairs.

Build 3 kept the top's hold margin of 0 from build 1.  Its base top
ended with 0.000 ns of hold slack at FF, and flat timing failed at FF by
-0.0 ps at one end, since without the tool's padding nothing stood
between the ends and zero.  Build 4 sets the top's margin back to 5 ps,
which the first layouts had; flat timing then passed with 5.1 ps of hold
in both revisions.  The top's margin of 0 is therefore not kept.

2 Cells
=======

The following table gives the placed cells of the cells check (tap, end
cap, fill and decap cells left out) for release 1.0, the first layouts of
the recovery and builds 3 to 5.  The block rows count four banks.  Build 5
gave the layouts of release 1.1: the clean-checkout closing run rebuilt
each of its six final DEFs with the same SHA-256.  Its bank differs from
build 4's by four port buffers, and its tops, built on the new bank's
views, by the repairs' other choices.

================  =========  ==============  =========  =========  =========
Level             Release    First layouts   Build 3    Build 4    Build 5
                  1.0                                              (1.1)
================  =========  ==============  =========  =========  =========
rqc_bank          24,439     24,289          24,057     24,057     24,061
rqc_linedata      25,321     23,777          23,799     23,799     23,799
rqc_top           32,374     23,735          21,352     21,375     22,618
Block, base       155,451    144,668         141,379    141,402    142,661
rqc_bank_r2       24,535     24,175          24,040     24,040     24,040
rqc_linedata_r2   27,041     24,956          24,918     24,918     24,918
rqc_top_r2        32,075     25,630          22,904     22,973     23,260
Block, r2         157,256    147,286         143,982    144,051    144,338
================  =========  ==============  =========  =========  =========

The hold buffers of the block fell from 15,378 (release 1.0) and 9,468
(first layouts) to 7,569 in the base, and from 19,247 and 11,382 to 7,669
in the second revision (build 5).  The specification's budget is about
7,000 (5,100 to 9,300) and 6,900.

3 Hold buffers against the budgets
==================================

The following table compares build 5's hold buffers with the budgets of
the specification, section 5.7.2, by class.  Need is the hold slack at FF
of the class's pins with their buffers taken out, on placement estimates
moved by the difference between extraction and estimate, in ps (worst and
median).

===============  =================  ================  ======  =============  ===============================
Level            Class              Budget            Placed  Need at FF,    Where it stands
                                                              min / median
===============  =================  ================  ======  =============  ===============================
rqc_bank         SRAM inputs        10 (0 to 74)      8       1.7 / 3.6      within
rqc_bank         Partition inputs   530 (350 to 700)  403     -36.7 / -28.6  within
rqc_bank         Registers          0 (0 to 10)       0                      within
rqc_linedata     SRAM inputs        5 (0 to 10)       0                      within
rqc_linedata     Partition inputs   4,200 (3,150 to   4,171   -46.5 / -32.1  within
                                    5,250)
rqc_linedata     Registers          0 (0 to 10)       1       3.0 / 3.0      within the range
rqc_top          Input ports        650 (540 to 810)  1,163   -57.3 / -46.1  over
rqc_top          Partition inputs   0 (0 to 20)       576     0.9 / 4.5      over
rqc_top          Output ports and   0 (0 to 20)       0                      within
                 partition outputs
rqc_top          Registers          10 (0 to 30)      6       2.4 / 6.3      within
rqc_bank_r2      SRAM inputs        25 (0 to 74)      0                      within
rqc_bank_r2      Partition inputs   530 (530 to 700)  427     -33.1 / -29.3  within
rqc_bank_r2      Registers          0 (0 to 10)       3       3.4 / 3.9      within the range
rqc_linedata_r2  SRAM inputs        0 (0 to 10)       137     0.6 / 18.6     over
rqc_linedata_r2  Partition inputs   4,200 (3,150 to   4,769   -55.9 / -40.5  within the range
                                    5,250)
rqc_linedata_r2  Registers          0 (0 to 10)       4       -1.9 / 0.7     within the range
rqc_top_r2       Input ports        420 (270 to 540)  1,011   -50.8 / -38.1  over
rqc_top_r2       Partition inputs   0 (0 to 20)       0                      within
rqc_top_r2       Output ports and   0 (0 to 20)       0                      within
                 partition outputs
rqc_top_r2       Registers          10 (0 to 30)      20      -1.4 / 1.9     within the range
===============  =================  ================  ======  =============  ===============================

The tops also carry 8 hold buffers each on nets that the hold check does
not time (class ``untimed``), added by the shift-mode repair of the ECO
stage.

The classes over their budgets, with their causes and the attempts made
on them in this and the earlier run records:

* **Top input ports** (1,163 base, 1,011 second revision).  The median
  input needs 46.1 ps at FF without its buffers, where the specification
  derived 24 ps from release 1.0's layout: the port registers of the
  fabric response lanes are clocked late in the top's tree against the
  reference register at the mean (worst in build 1: ``fab_rsp_rd_word[6]``,
  captured at 340.9 ps late against a launch at 296.0 ps).  Attempts in
  the base: the clk ports' 20 ps input hold margin dropped (first
  layouts, 1,451 to 1,188); the top's hold margin set to 0 (build 1,
  1,276; build 2, 1,189); padding only at ends that miss (build 3 with
  the margin of 0, 1,087, taken back since flat timing failed; build 4,
  1,103; build 5, 1,163).  Best with the kept flow: 1,103 (build 4).  The port
  registers' places in the tree were not moved.
* **Top partition inputs** (576, base).  The 1,024 wide data inputs of
  rqc_linedata keep 0.9 to 12 ps of hold slack at FF without a buffer,
  around the top's margin of 5 ps, so the count swings with small
  changes of the partitions' views: 951 (first layouts), 1,642 (build 2,
  the tool's padding of ends that met hold), 0 (builds 3 and 4) and 576
  (build 5, where the bank's four port buffers changed its views).  In
  the second revision the same class holds 0.  Attempts: the tree view
  (first layouts), the top's margin of 0 (builds 1 to 3), padding only at
  ends that miss (builds 3 to 5).
* **rqc_linedata_r2's SRAM inputs** (137).  Worst need 14.2 ps at FF on
  placement estimates; the SRAM clocks land within a tree level of their
  target (review finding BR-3), one SRAM after the other.  Attempts: the
  SRAM clocks balanced to 10 ps before the register mean (first layouts,
  266); the SRAM inputs' cones held through the tree stage (build 2,
  242); padding only at ends that miss (builds 3 to 5, 137).

4 Repair buffers and clock trees
================================

The repair buffers stand, in build 5, at 1,598 in a bank (budget about
260), 2,695 in rqc_linedata (about 380), 7,980 in the base top (3,172),
1,706 in rqc_bank_r2, 3,116 in rqc_linedata_r2 and 9,284 in the second
revision's top (3,244).  In the partitions nearly all are ``rebuffer``
cells of the timing-driven placement, which the partitions keep.  The
base top's are 3,971 rebuffer, 2,625 load_slew, 1,045 port buffers, 299
max_cap, 29 fanout and 11 max_length.  Attempts, all in the run record
*Buffer recovery: first layouts*: no placer buffering kept at the top
(12,734 to 8,252, kept), none kept at any level (taken back: 4,900 cells
of a bank swapped to LVT and 11,741 routing markers in rqc_linedata_r2),
placement estimates on M5's wire values at the top (taken back: 26,474
cells), and no noise cures in the routed repair (kept).  The fabric
request port registers, 163 to 168 um from their pins, were not moved:
the pins are frozen, and the registers' place follows the lane logic (run
record *Where the final layouts' buffers come from*, section 5.3).  No
attempt was made at the partitions' repair buffers beyond the one taken
back.

The clock trees hold 243 buffers in a bank (budget 265), 539 in
rqc_linedata (510, 485 to 540), 734 at the base top (580, 570 to 600),
247 in rqc_bank_r2, 478 in rqc_linedata_r2 and 800 at the second
revision's top.  The tops' trees are over their ranges, and were not
worked on.

5 Checks in the working build
=============================

Flat timing (``make flat-timing``) of build 4, both modes, every corner:

::

    base   func   SS      30.4          0                 21.2         0                544.6               51.2           pass
    base   func   FF      328.8         0                 5.1          0                333.4               35.3           pass
    r2     func   SS      25.7          0                 22.7         0                559.6               85.5           pass
    r2     func   FF      319.0         0                 5.1          0                328.8               50.2           pass

Build 3 (top hold margin 0):

::

    func   FF      309.0         0                 -0.0         1                327.0               36.2           fail

No sign-off run judged builds 1 to 4 in the working build.

6 Port buffers
==============

A first ``make signoff`` from a clean checkout of commit ad01804 (build 4's
flow) rebuilt every level with the same final DEFs as the working build
(SHA-256 compared for all six levels).  Its run of rqc_bank failed one
check::

    FAIL  electrical   12 of 13 items passed, 468 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: cfg_wdata[0], cfg_wdata[19], cfg_wdata[20], cfg_wdata[3]

Sign-off asks for a buffer or pad at every input that switches, and does
not count a register as one.  The placement stage buffers the inputs that
meet gates or macros and had left those that meet only registers to their
hold buffers.  With hold padded only where it misses, these four inputs
of the bank needed no hold buffer and met their registers directly.  A
check of every final DEF of that build (each input port whose net meets a
cell other than a buffer, the ports held by case analysis aside) found
these four in rqc_bank and none in the other five levels.

Commit 6574d9c gives every such input its port buffer at the end of the
route stage, with every other net and placed cell held, and routes their
nets again.  In the working build it buffered the four inputs of rqc_bank
(8 nets routed again, 0 markers), and found none in the other levels,
whose routed databases stayed the same.  The tops were built again on the
new bank's views (build 5).  The first clean-checkout run's other
partitions passed (rqc_linedata, rqc_bank_r2 and rqc_linedata_r2 SIGNOFF
PASS), as did its own checks but the second revision's spine (70.3% of M2
between u_bank1 and u_bank2); its two tops' runs were stopped before their
end, after about an hour, to free the machine for the closing run of
commit 6574d9c.

7 Pins
======

The pins and outlines of both new tops were compared, with a short
script that is not kept in the repository, which reads each DEF's
DIEAREA and every pin's layer,
rectangle and placement, with the floorplans that a clean build of
release 1.0's commit 1ebb388 gave: 2,607 pins and the die equal in the
base, and 2,607 pins and the die equal in the second revision (working
build of commit 6574d9c).  The same script, given the base and the second
revision, reported their 5 differences (the die and the pins on the north
edge), as it should.
