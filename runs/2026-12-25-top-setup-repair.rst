.. ============================================================================
.. 2026-12-25-top-setup-repair.rst : setup repair at the top's placement
.. ============================================================================

====================================
Setup repair at the top's placement
====================================

The top's flow was first run before the bank's RTL existed, with a bank of
registered ports alone and the plan's first-cut outline, to prove the
floorplan, supply grid, pins and scan scripts.  Its placement, with the
design repair alone, missed setup by 580 ps:

::

    Startpoint: u_answers.verdict_keep$_DFF_P_
    Endpoint: u_fabric_req.g_pair[1].u_wr.g_bank[1].u_places.count[2]$_DFFE_PP_
      1659.9   data arrival time
      -580.5   slack (VIOLATED)

The path crossed the die twice through chains of BUFx2 and BUFx3 that the
design repair had put on long wires for slew (``load_slew`` cells of 60 to
90 ps each).  Nothing had sized them for timing.  The placement stage now
runs ``repair_timing -setup`` with a 10 ps margin after the design repair.
The top's RTL also shortened its arbitration and counter paths between the
two runs, so the gain is not the repair's alone.

================  ==================  ==================
Figure            Design repair only  With setup repair
================  ==================  ==================
WNS (ns)          -0.580              0.000
TNS (ns)          -20.456             0.000
Cells placed      27,171              25,986
================  ==================  ==================

Both runs rest on a bank without its logic, so their figures say nothing of
the real top beyond the flow itself.
