.. ============================================================================
.. 2026-12-25-bank-first-route.rst : first clock tree and route of rqc_bank
.. ============================================================================

=========================================
First clock tree and route of rqc_bank
=========================================

The bank went through the clock tree and routing once, at the RTL of
commit 829ca37 with its TRACKER_DEPTH of 40, while that RTL was still being
reduced, so its figures will change.  The clock tree met setup and hold at
both corners.  The ticket SRAM's two clock pins, wclk and rclk, each got a
buffer of their own, and the midpoints of the three SRAM clock arrivals
lay 6 to 18 ps after the registers' mean at SS (254 to 266 ps against
248 ps).  Hold repair added 652 buffers, of which 39 chains end on SRAM
inputs and 149 on input-port registers.

Global routing passed without overflow.  Detailed routing stopped with 300
markers that no longer fell:

::

    [WARNING DRT-9910] 300 violations are left after 4 rounds; this layout
    does not close.
    [INFO DRT-9984] Why: the count no longer falls. Cure: move what is fixed
    at the places above (obstructions, straps, pins), or give the pins
    there room.

Every marker lies along the pin edge of the ticket SRAM
(``u_loop.u_tickets.u_ram``, fakeregfile_128x64, x = 97.68 to 97.75 um):
164 M4 spacing, 72 M4 shorts, 57 end-of-line keep-outs on M4 and M5.  The
macro's M4 pins are 24 nm squares at its edge, with its M4 supply bars
starting 24 nm further in, and wires that reach them end against those
bars.  The descriptor SRAM, whose pins have the same shape, routed clean.
Its pin column lies between two M5 tracks, while the ticket SRAM's column
lies on one, so the router lands on the ticket SRAM's pins from M5.  That
difference is the lead for the next run, which has not been made.

The figures of the run are given in the following table (die 107.136 x
109.620 um).

=====================  ==========  ==========  ==========
Figure                 Placement   Clock tree  Global
                                               route
=====================  ==========  ==========  ==========
Setup at SS (ns)       0.036       0.007       -0.038
Hold at SS (ns)        -0.005      0.012       -0.003
Hold at FF (ns)                    0.006       -0.005
Cells                  37,211      38,465      38,465
Utilization            49.9%       51.5%       51.5%
=====================  ==========  ==========  ==========

The global route figures are read before the repair on its parasitics,
which ran before the detailed route.
The route stage read the router's count with a check that returned nothing,
and stopped before writing the routed database, so no routed bank exists
yet.  That check has since been replaced.

Second run
==========

The ticket SRAM now moves west by whole sites until its pin column lies
between two M5 tracks.  The second run used the bank's working RTL at a
TRACKER_DEPTH of 24, before its commit, so the outline shrank to 95.040 x
88.290 um and the two runs differ in more than the SRAM's place.  It routed
with no marker left (``route: 0 violations left``), and the final stage,
the views and the sign-off command's slack and electrical checks followed.
The sign-off run was made in a clean clone with tb/pending removed, for the
reason given in *Sign-off slack and electrical, rqc_linedata*.

::

    FAIL  electrical   12 of 13 items passed, 198 s
          fail port_buffers: 9 ports meet logic with no buffer or pad
               between: an_crd, atom_crd, cfg_valid, op_valid, pk_valid and 4 more
    PASS  slack        36 of 36 items passed, 198 s

======================  ==========  ==========  ==========
Figure                  First run   Second run  Second run,
                        (global     (final)     sign-off
                        route)
======================  ==========  ==========  ==========
TRACKER_DEPTH           40          24          24
Die (um)                107.136 x   95.040 x
                        109.620     88.290
Setup at SS (ns)        -0.038      0.032       0.047
Hold at SS (ns)         -0.003      0.023
Hold at FF (ns)         -0.005      0.004       0.003
Cells                   38,465      25,571
Utilization             51.5%       50.5%
Router markers          300         0
======================  ==========  ==========  ==========

Hold at FF (3.1 ps at sign-off) is under the 4 to 6 ps that flat timing at
the top may take, so the bank's hold margin must rise before the top is
closed on its views.  The unbuffered ports need a buffer at every port at
placement.  The run must be repeated once the RTL at a depth of 24 is
committed.  Not run: equivalence of the routed netlist, DRC, LVS and the
remaining sign-off groups.
