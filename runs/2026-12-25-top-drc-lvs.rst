.. ============================================================================
.. 2026-12-25-top-drc-lvs.rst : the top's supply via stacks and pin shorts
.. ============================================================================

=====================================================
Top: supply via stacks and shorts at partition pins
=====================================================

The top's sign-off run of the first full pass (layouts of commit ed93253)
failed its DRC deck on two rules and its LVS trace on one short.

::

    fail rule/M7.W.2 329 of 'Max. horizontal width of M7 : 640nm' at (250.93, 2.54) ...
    fail rule/V6.S.1-2-3 3641 of 'Min. spacing between V6 : 45nm' at (251.41, 2.66) ...
    fail shorts: 1 shorts: net28218 to net8295

1 Supply via stacks
===================

Every marker lay in the stacks that join the top's and the partitions' M6
supply straps (0.288 um) to the upright M9 straps (1.6 um).  The grid
script gave the stack one cut pitch of 0.114 um, which the grid generator
applied across the M6 strap only.  Its V6 cuts are bars as wide as the M6
strap, and it placed five columns of them 0.322 um apart, 34 nm from bar to
bar against the 45 nm that the deck asks, under an M7 pad as wide as the
M9 strap (1.576 um against the 0.64 um maximum).  The script now gives the
stack a pitch of 0.34 um along the strap and at most two columns, which
leaves 52 nm between bars and an M7 pad of 0.628 um.  The same setting
builds the partitions' stacks in the top's macro grid.  The partitions'
own grids end on M6 and build no such stack.

A scratch run of the grid script on the top's floorplan counted 1,982 M7
pads wider than 0.64 um before and none after.  The top's sign-off DRC on
the layout built with the new stacks (``signoff run --only
macros,grid,ir,drc,lvs,levels``, commit 71a16a6's grid with the old RTL,
the deck's sample of 156 of 779 windows) had no marker of either rule.

::

    fail pending/rule/M7.W.2: nothing fails under the pending row rqc_top:drc:rule/M7.W.2: remove the row
    fail pending/rule/V6.S.1-2-3: nothing fails under the pending row rqc_top:drc:rule/V6.S.1-2-3: remove the row

The static drop of each level before and after is given in the following
table.  The partitions' grids are unchanged, and their figures are those
of their own sign-off runs.

============  ===================  ==================================
Level         Before (ed93253)     After
============  ===================  ==================================
rqc_top       0.16%                0.162% VDD, 0.166% VSS
rqc_bank      0.23%                unchanged grid (see the run table)
rqc_linedata  0.22%                unchanged grid (see the run table)
============  ===================  ==================================

The top's drop rose by a few thousandths of a per cent with two columns
of V6 bars in each stack in place of five.

2 Shorts at partition pins
==========================

The short joined the top's net to u_bank3's pin cfg_wdata[19] (M5) with
the bank's own wire of cfg_wdata[18], which leaves that pin's M3 stack on
M5 at 48 nm from the die edge, 24 nm beside the M5 pin.  The partition's
LEF opens a notch around each pin on the pin's layer, the pin grown by
72 nm, and the wire of cfg_wdata[18] lay inside the notch of
cfg_wdata[19].  The top's M5 wire to cfg_wdata[19] ran 66 nm into the
bank, on that wire's track, and overlapped it.  The router's own check
found nothing, because the LEF did not show the wire.

The LEF script now keeps every piece of another net's metal inside a
notch under an obstruction, and the top was rebuilt.  Its LVS trace then
found two other shorts, net12514 to net21086 at u_bank2's cfg_wdata[9],
and net32306 to net7586 at u_bank3's cfg_addr[3], with nets that are not
joined to any partition pin.  Two causes lay behind them.

* The top's floorplan, placement and routes used the placed partitions'
  abstract LEFs, which the flow had taken so that the top could start
  while the partitions were routed.  A placed partition has no wires, so
  its notches showed none of the wires that its router later drew there.
* The M6 band that each bank leaves to the top began at the die edge, so
  the notches of the bank's M5 pins opened upwards into the band.  The
  top's router took net12514 from below the bank up through the notch of
  cfg_wdata[5] into the band, past the bank's own wire of cfg_wdata[9].

The top is now laid out on the routed partitions' views from its
floorplan on (CI still places it on the abstracts), and each band stays
0.5 um clear of every edge that carries signal pins.

A probe of the project (make pin-notches) reads every partition pin's
neighbourhood in the final layout against the partition's hand-off LEF.
It fails where metal of another net within reach of a pin is left
uncovered outside that net's own notch, and where the layer above or below
a notch is open.  The following table gives its results.

=================================================  ============  ==============
LEF                                                rqc_bank      rqc_linedata
=================================================  ============  ==============
commit ed93253 (first probe rule only)             203 open      902 open
other nets blocked in notches, band from the edge  229 open      0 open
band 0.5 um from pin edges                         0 open        0 open
same, second revision (rqc_bank_r2 and             0 open        0 open
rqc_linedata_r2)
=================================================  ============  ==============

The first row was read with the probe's first rule only, against the
layouts of its own build.  The last two rows are the final layouts of
commit 5ce7b85 (base) and 8480334 (second revision).  The second row's 229 places are the notches of
the bank's M5 pins whose M6 above lay in the band.
