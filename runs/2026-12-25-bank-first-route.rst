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
