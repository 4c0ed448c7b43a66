.. ============================================================================
.. 2026-12-25-bank-first-placement.rst : first placement of rqc_bank
.. ============================================================================

================================
First placement of rqc_bank
================================

The bank's first synthesis, at the RTL's default TRACKER_DEPTH of 40, gave
48,804 cells (9,141 registers) against the plan's estimate of 20,000, and
missed the clock by 90 ps in synthesis's own estimate.  A synthesis at a
depth of 24 gave 29,837 cells (6,141 registers) and met it.  The outline
sized from the netlist at 51% is 135.216 x 134.460 um, against the plan's
first cut of 86 x 84 um.

The first placement stopped in its macro check:

::

    Error: place.tcl, 47 check: macro u_descriptors.u_ram leaves the core

The SRAM had been placed flush with the core's top edge, and placing it
moved its pins onto the M4 tracks, 12 nm upwards, past the core.  Every SRAM
now stands one row below the core's top edge.  The second run passed the
stage's checks and the placement check of the floorplan and scan targets,
and its placed netlist was proved equal to the RTL with ``scan_en`` held at
0 (97 s at 4 threads).

===============  =================  =================
Figure           First run          Second run
===============  =================  =================
Die (um)         135.216 x 134.460  135.216 x 134.460
Cells placed     60,403             61,865
Cell area (um2)  8,767.8            8,747.2
Utilization      51.7%              51.6%
WNS (ns)         -0.010             -0.001
TNS (ns)         -0.219             -0.001
Worst hold (ns)  -0.009             -0.009
===============  =================  =================

The worst setup paths of the second run end in the background re-read unit
(``u_reread.form_onehot[2]`` to ``u_reread.req_addr[38]``, -0.8 ps) and, in
the first run, in the ticket loop (``s2_queue[1]`` to
``u_loop.write_head[24]``, -9.2 ps).  Both are within the 59 ps allowed at
placement.  The 61,865 placed cells are over the limit of 40,000 cells for
the bank, so the tracker depth and the bank's logic must come down before
the outline is frozen.  The runs used the bank's RTL as committed, not the
files then being edited.
