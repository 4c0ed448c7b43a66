.. ============================================================================
.. 2026-12-25-linedata-signoff-slack.rst : sign-off slack and electrical
.. ============================================================================

==============================================
Sign-off slack and electrical, rqc_linedata
==============================================

The sign-off command's slack and electrical checks were run on the final
DEF and GDS of the line-data partition's first full pass (record *First
full pass of rqc_linedata*, run 3), with 8 cores.  In the working
repository the command stopped before any check:

::

    SIGNOFF ERROR: there are two lists of open items, tb/pending and
    signoff/pending; keep one

The run below was therefore made in a clean clone of the committed state
with tb/pending removed from the clone alone.  Nothing else differed, and
neither check reads that list.

::

    FAIL  electrical   6 of 13 items passed, 243 s
          fail slew/func/SS: 7 pins over; worst hold5343/A 0.4869 ns (at most 0.32)
          fail port_buffers: 5 ports meet logic with no buffer or pad between:
               dz_valid, fr_valid, lr_valid, m2s_rwd_valid, vd_valid
    PASS  slack        36 of 36 items passed, 244 s
          note: paths that touch fakeram7_64x256 are estimates

The violation classes and figures are given in the following table.

=====================  ==========  ===================================
Item                   Result      Figure
=====================  ==========  ===================================
Setup, func, SS        pass        67.2 ps
Hold, func, SS         pass        45.2 ps
Hold, func, TT         pass        24.9 ps
Hold, func, FF         pass        9.9 ps
Setup, shift, SS       pass        8.891 ns
Hold, shift, FF        pass        9.9 ps
Slew, SS (both modes)  fail        7 pins, worst 487 ps against 320 ps
Slew, TT and FF        fail        3 pins, worst 435 ps and 409 ps
Capacitance            pass        worst 17.9 fF against 23.0 fF
Port buffers           fail        5 inputs drive logic directly
=====================  ==========  ===================================

The slew misses sit on single pins, a hold buffer's input (``hold5343/A``)
and gate inputs such as ``_18353_/A2``.  Some of them may lie on the 32
nets that the router left touching other metal, whose parasitics are
approximate, and repair_design ran only before the detailed route.  The
five ports are the valid inputs of the control interfaces, each of which
fans out to logic before its port register.  The fixes are a design repair
with a slew margin after the detailed route, and a buffer at every port at
placement.  Neither has been run.

Hold slack at FF (9.9 ps) leaves room for the 4 to 6 ps that flat timing
at the top may take from a block, so the flow's hold margin of 5 ps should
not be lowered.  The SRAM paths rest on typical-only views and are estimates.
