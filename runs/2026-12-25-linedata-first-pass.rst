.. ============================================================================
.. 2026-12-25-linedata-first-pass.rst : first full pass of rqc_linedata
.. ============================================================================

=====================================
First full pass of rqc_linedata
=====================================

The line-data partition went through the clock tree, routing and the final
stage for the first time, from the placement with its control pins on the
west edge (least setup slack 159.1 ps at SS, 43.5%).  Three
clock tree runs decided the structure.

Run 1 joined each SRAM clock pin straight to the leaf net of the nearest
ungated register after the tree was built.  The SRAMs' pin load slowed that
leaf to a slew of 147 ps, so the SRAMs were clocked up to 130 ps after the
registers' mean at SS (533.6 ps against 403.5 ps).  Hold repair then stopped
at its default buffer limit with every input port and many SRAM inputs
still short:

::

    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after
    inserting 4494 buffers, because its limit is 4495.
    Endpoint: rsp_data[312]$_DFF_P_  ...  -44.9   slack (VIOLATED)   (FF)

Run 2 drives each SRAM from a BUFx8 of its own beside its pin edge, hung on
the net one level above that leaf, builds the tree from LVT buffers
(latency 328 to 335 ps instead of 408 to 417 ps), and lets hold repair add
up to 40% of the cells.  Hold was met at both corners, but with 8,818 hold
buffers.  Counting what each chain of hold buffers ends on showed 4,184
scan inputs (SI), 1,046 input-port registers and 379 SRAM inputs.  The
serpentine scan chain crossed between clock-gate branches at every step,
and the 5% derates on the parts of the clock path that two neighbours do
not share made each SI hold check short.

Run 3 keeps the flops of each clock gate together in the chain (17 groups,
each in serpentine order).  SI ends fell to 2, and hold buffers to 5,743.
The remaining ones sit on the input ports, whose hold counts from the
registers' mean clock arrival with a minimum input delay of 0, and on the
SRAM inputs, as the specification's timing section expects.

The clock tree figures are given in the following table (SS setup and hold,
FF hold).

=======================  ==========  ==========  ==========
Figure                   Run 1       Run 2       Run 3
=======================  ==========  ==========  ==========
Clock latency (ps)       408 to 417  328 to 335  354 to 362
Setup at SS (ns)         0.001       0.066       0.015
Hold at SS (ns)          -0.072      0.030       0.045
Hold at FF (ns)          -0.045      0.008       0.011
Hold buffers             4,830       8,818       5,743
Cells                    26,966      30,740      27,471
Utilization              48.9%       51.3%       48.6%
=======================  ==========  ==========  ==========

Global routing of run 2 ended without overflow, but 39% of the die asked
for more than detailed routing can fill, up to 135% at (88.9, 26.2) um,
which is the logic column beside the pin edge of u_way0_hi.  Run 3 showed
the same picture (38%, up to 143% at (151.6, 36.5) um).  Both crowded places
are the columns where the 530 pins of each SRAM edge meet their drivers and
hold buffers.  Detailed routing of run 2 fell from 13,893 markers to 52 in
47 minutes at 4 threads, most of the last ones shorts on M6 in those
columns.  Its stage then stopped before writing the routed database, because
the router's check returned no count.  The route stage now writes the
database first and takes the count from the tool's hook.
