.. ============================================================================
.. 2026-12-25-first-full-pass.rst : every level to GDS and sign-off
.. ============================================================================

=====================================
First full pass of every level
=====================================

Every level was taken from its RTL through clock tree, routing, a scan
shift repair (top), fill, GDS and hand-off views, and the sign-off command
ran whole on each, in both modes at SS, TT and FF.  The layouts and the
sign-off runs below come from commit ed93253, with the RTL frozen at
4659f3e, at 8 layout threads.  The partitions' runs started at commit
76caa6f, whose partition layouts are the same.

1 Changes that the first runs called for
========================================

The sign-off electrical check of the earlier partition layouts failed on
slew (7 pins, worst 487 ps against 320 ps at SS) and on five inputs that met
plain gates with no buffer.  Every input that meets plain gates now gets a
buffer at placement (7 in the line-data partition, 9 in a bank), and the
route stage ends with a repair on the extracted parasitics of the routed
wires, with slew and capacitance margins of 15%, which routes the touched
nets again.

The line-data partition had reached 49.8% at its final stage against its
44% target, because of the hold buffers at its SRAM inputs.  It is now
sized from its netlist with a growth of 1.25 to the final layout, which
gives 241.92 x 74.52 um.  Its detailed route then took 104 s at 8 threads
and left no marker, where the earlier outline had left 49 after 58 minutes.

The top could not be routed in its first outline, as the record *Global
route of the top* gives: the spine and strip carried too few tracks.  It
now has a 13.82 um south strip and uses M6 in a band of 36 um along each
bank's south edge and of 12 um along the line-data partition's north edge.
Its global router keeps a quarter of the tracks in hand, and it skips the
design repair on global routes, which buffered 22,553 of its nets and took
its worst setup slack from -112 to -1,839 ps.

The bank's sign-off IR check failed at 1.90% (VDD) and 1.89% (VSS) against
its 1% share, because the supply grid had left its M6 straps out of the
blocked band.  The band is now blocked after the grid is built.  In the
line-data partition the straps stay out of its smaller band, since its
detailed route stalled at some 270 markers with them.

Flat timing of the first routed top found the removal checks of the reset
synchronizers 88 ps short in shift mode, because the tester releases the
resets at the mean clock arrival and the bypassed synchronizers are clocked
79 ps later.  A repair stage on the routed database now repairs hold in
shift mode only.  Its first form also repaired slew in shift mode, which
cost the functional mode 175 ps of setup slack on the cross-die paths, so
it now repairs hold alone (161 buffers).

The first sign-off run of the top failed its reset crossing check: the raw
rst_n reached the eight reset distribution flops in functional mode.
Synthesis had built the synchronizer's scan bypass mux as an OA222 with a
consensus term, in which rst_n stays connected although test_mode is held
low.  The bypass is now a kit AO22 cell in the synchronizer wrapper, kept
as it is through layout.  This is the one RTL change of this pass.

The first complete sign-off run of the top found two more faults of the
layout flow.  Its port check failed 1,024 data inputs that ran straight
into the line-data partition's pins, since the flow had counted a macro pin
as a proper first stage; those ports now get buffers too.  Its LVS trace
found 4 shorts between the top's nets at neighbouring bank pins
(wr_seq[26] and wr_seq[27] of u_bank1, for one), while the router's own
check was clean.  The partitions' LEFs had grown each pin notch by 0.096 um,
so that the notches along an edge merged and the top's wires could pass
over a neighbouring pin's own wire inside the partition.  The notches now
grow by 0.072 um, the obstruction's wide-metal spacing, and stay apart.

2 Layouts
=========

The figures of the final stage of each level are given in the following
table (SS setup, SS and FF hold, extracted parasitics).

=============  ==========  ==========  ==========  =======  =============  ======
Level          Setup SS    Hold SS     Hold FF     Cells    Die (um)       Util.
               (ns)        (ns)        (ns)
=============  ==========  ==========  ==========  =======  =============  ======
rqc_bank       0.045       0.039       0.011       25,430   99.8 x 84.0    50.8%
rqc_linedata   0.127       0.044       0.011       27,557   241.9 x 74.5   43.0%
rqc_top        0.026       0.029       0.008       33,088   410.0 x 186.6  none
=============  ==========  ==========  ==========  =======  =============  ======

No level has a router marker.  The top's global route keeps a quarter of
the tracks in hand and still misses one to four tracks at 1,108 gcell
edges near the spine's ends; the detailed route closed them.

3 The project's own checks
==========================

The checks were run on the same final layouts.  Their results are given in
the following table.

======================  ======  ===============================================
Check                   Result  Figure
======================  ======  ===============================================
Utilization             pass    bank 50.8%, line data 43.0% (top 20.0%)
SLVT share              pass    0% at every level
Channels                pass    spine 12.000 um, 2.16 um between banks
Spine crossing          pass    worst 69.5% of M4 between u_bank2 and u_bank3
SRAM hold at FF         pass    18.6 ps (bank), 18.1 ps (line data)
Scan shift              pass    every chain of every level, 12 at the top
Flat timing             pass    setup 18.3 ps at SS, hold 8.5 ps at FF
Four-state power-up     pass    no unknown control output after reset
======================  ======  ===============================================

Flat timing reads the top's and the partitions' netlists and SPEFs as one
design.  Its figures for each mode and corner are given in the following
table, in ps, with the latest clock arrival at any register and the spread
of arrivals over all 32,000 registers.

=====  ======  =========  =========  ==============  ==========
Mode   Corner  Setup WNS  Hold WNS   Latest arrival  Spread
=====  ======  =========  =========  ==============  ==========
func   SS      18.3       28.6       537.6           78.4
func   TT      192.4      13.7       391.0           49.7
func   FF      297.3      8.5        310.3           39.6
shift  SS      4665.0     28.6       537.6           78.4
shift  TT      4940.1     13.7       391.0           49.7
shift  FF      5092.6     8.5        310.3           39.6
=====  ======  =========  =========  ==============  ==========

Flat hold at FF (8.5 ps) is close to the top's own 8 ps, and no path
fails flat that passes per level.  An earlier route of the top, in which the tree
reached u_bank2 some 230 ps after u_bank0, missed setup flat by 210.8 ps
against 191 ps at the top alone.

4 Sign-off runs
===============

The worst slack of each level in each mode and corner is given in the
following table, in ps, from the sign-off command's timing.  The top is
timed with the partitions' Liberty views, as the command does; flat timing
is in section 3.

=============  =====  ===========  ===========  ===========  ===========  ===========  ===========
Level          Mode   Setup SS     Setup TT     Setup FF     Hold SS      Hold TT      Hold FF
=============  =====  ===========  ===========  ===========  ===========  ===========  ===========
rqc_bank       func   55.2         258.0        315.0        39.3         24.8         13.0
rqc_bank       shift  8,879        9,082        9,139        39.3         24.8         13.0
rqc_linedata   func   127.3        224.2        275.1        41.7         22.7         10.0
rqc_linedata   shift  8,951        9,048        9,099        41.7         22.7         10.0
rqc_top        func   39.1         236.6        330.0        28.0         13.2         8.1
rqc_top        shift  4,669        4,941        5,094        28.0         13.2         8.1
=============  =====  ===========  ===========  ===========  ===========  ===========  ===========

The verdicts and the checks that failed are given in the following table.

=============  ======================  ============================================
Level          Verdict                 Failed checks
=============  ======================  ============================================
rqc_bank       SIGNOFF PASS            none (28 passed)
rqc_linedata   SIGNOFF FAIL            mutants: 25 of 30 caught, 26 needed
rqc_top        SIGNOFF FAIL            drc: 329 M7.W.2 and 3,641 V6.S.1-2-3;
                                       lvs: 1 short; levels; mutants open
                                       (22 of 30); goals open (throughput)
=============  ======================  ============================================

Sign-off lines of the three runs:

::

    SIGNOFF PASS rqc_bank: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved
    equivalent, 2 set aside)
    SIGNOFF FAIL rqc_linedata (not signed off): 27 passed; failed: mutants
    FAIL  lvs          6 of 7 items passed, 937 s
          fail shorts: 1 shorts: net28218 to net8295

Other figures: static IR drop 0.23% (bank), 0.22% (line data) and 0.16%
(top, fed over all its M9 straps), clock skew 19.7 ps (bank) and 32.4 ps
(line data), port skew 7.1 and 24.2 ps, clock slew at the registers 26.7
and 28.5 ps, power 14.9 mW (bank) and 25.6 mW (line data) in the workload.
The top passed 24 checks, among them crossings, structure, port buffers,
slack, clocks, IR and gate-level simulation.

::

    fail rule/M7.W.2: 329 of 'Max. horizontal width of M7 : 640nm'
    fail rule/V6.S.1-2-3: 3641 of 'Min. spacing between V6 : 45nm'
    fail rqc_bank: no run of its own has judged this GDS
    SIGNOFF FAIL rqc_top (not signed off): 24 passed; failed: drc, lvs,
    levels; open: mutants, goals

Both DRC rules fail in the via stacks that join the M6 supply straps to the
upright M9 straps, a change of this pass that freed M7 for the top's
signals: each stack's M7 pad is as wide as the 1.6 um M9 strap, and the
V6 arrays at a cut pitch of 0.114 um stand too close.  The level check
failed because the top's configuration took each partition's GDS from its
views folder, a copy, while the partitions' own runs judged the file of
their final stage; the configuration now names that file.

The one short sits where a top wire lands on the M3 pin of cfg_wdata[18]
beside the M5 pin of cfg_wdata[19], whose net reaches it through a patch
on M5 inside the pin's notch.  The router's own check does not see the
partition's wires there.  It is listed in signoff/pending.

5 Not run
=========

No bump positions were given to the IR check, so the top's drop is fed
over every M9 strap.  The second revision was not started.  Gate-level
simulation and mutants of the partitions' own configurations ran inside
their sign-off runs; the four-state check ran on the RTL only.

