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

Run 3 was routed at 8 threads.  Its detailed route took 58 minutes and
ended with 49 markers, 46 of them in the column east of u_way0_hi's pin
edge (x = 80 to 100 um): 13 shorts and 6 end-of-line keep-outs on M6,
7 cut spacings on V5 and the rest on M4 and M5.  The route stage stopped on
them as it must.  The final stage and the views were then run by hand over
that routed database, so that the timing and the hand-off views could be
read.  Extraction warned of 32 nets that touch another net's metal and kept
its result, so those nets' parasitics are approximate.  The antenna check
found 0 net and 0 pin violations, which says nothing here, since the ASAP7
technology LEF has no antenna rules.  The GDS merge wrote 132 cells, the
payload SRAMs as empty cells, since the kit has no layout for them.

The figures after each stage of run 3 are given in the following table.
The global route column is read before the repair on its parasitics.

=======================  ==========  ==========  ==========  ==========
Figure                   Clock tree  Global      Detailed    Final,
                                     route       route       extracted
=======================  ==========  ==========  ==========  ==========
Setup at SS (ns)         0.015       -0.252      -0.015      0.027
Hold at SS (ns)          0.045       0.039       0.044       0.047
Hold at FF (ns)          0.011       0.006       0.011       0.012
Cells                    27,471      27,471      28,263      28,263
Utilization              48.6%       48.6%       49.8%       49.8%
Router markers                                   49          49
=======================  ==========  ==========  ==========  ==========

The least setup slack at the final stage runs from ``vd_kind[1]`` into the
SRAM ``u_way1_hi.u_ram`` (27.5 ps).  The utilization of 49.8% is over the
44% target, which the placed layout meets (43.5%), because of the hold
buffers and the repairs after the tree.  The partition's size must grow by
about 6 points of utilization, or the hold buffers shrink, before the
outline is frozen.  Not run here: the equivalence check of the routed
netlist, DRC and LVS, and the scan shift simulation.
