.. ============================================================================
.. 2026-12-25-top-port-margins-and-held-nets.rst : top flat timing and slew
.. ============================================================================

=====================================================
Top: port paths timed flat, and the held nets' slew
=====================================================

After the release runs two misses kept the base's top open besides its
mutant draw: flat timing across the hierarchy, and slew on the nets of the
held test ports.  Both were closed on one new layout of the top, built by
``make views-rqc_top`` at 8 threads from commit 5d38c96.  The partitions'
layouts were not touched.

1 Flat timing
=============

``make flat-timing`` on the release layouts failed at two corners, while
the top's own sign-off slack on the partitions' views passed (+42.1 ps
setup, +2.7 ps hold).

::

    func,SS,-19.9,3,21.6,0,562.3,116.7,fail
    func,FF,245.8,0,-3.5,19,335.1,70.8,fail

Every failing endpoint was a port of the fabric channels: three request
outputs for setup (worst ``fab_req_rd_addr[33]``, a BUFx2 chain on a long
wire) and nineteen response inputs for hold.  The port budgets count from
the mean clock arrival at the registers.  In the top's own session that
mean is taken over the top's registers alone, whose reference pin arrived
at 541 ps at SS and 281 ps at FF.  Timed flat, the partitions' registers
come into the mean, and they are clocked earlier (the line-data
partition's from 388 ps at SS), so the reference pin arrived at 445 ps and
265 ps.  Outputs thus lost 96 ps at SS, and inputs 15 ps of hold at FF.

The top is now closed against the flat reference: its functional SDC adds
a margin to the core clock's output budgets (setup) and takes one off the
input budgets' minimum (hold) when ``RQC_PORT_MARGINS`` is set, and the
top's settings set it to 60 and 20 ps for every layout stage.  Sign-off,
the flat check and the timing views read the SDC without it.  The timing
views were written both ways on the release layout, and the two SS views
were equal, since the view models ignore port delays.

2 Slew at the held nets
=======================

The top's release run failed its electrical check at 16 pins at SS (9 at
TT, 4 at FF), worst ``u_bank3/test_mode`` at 0.999 ns against 0.32 ns, and
the second revision's line-data partition at 9 pins (worst 0.397 ns).
Every one lay on a net behind ``test_mode`` or ``scan_en``.  Case analysis
holds both ports in every mode, so their nets have no slew in any timed
repair, and the repairs left them on one BUFx2 or BUFx3 each.

The eco stage now starts with ``eco_limits.tcl``.  It lifts the case
analysis in its own session, follows both ports' trees through buffers and
inverters, keeps every other net as routed and every placed cell in place,
and runs the design repair on extracted parasitics.  Two forms were tried
first on the top and dropped:

* The layout tool's routed repair over the whole design buffered about
  350 nets, most of them over the partitions for sharper edges, and lost
  95 to 118 ps of setup in each of its three rounds, which it then undid.
* The same repair on the held nets alone with the placement's estimate
  found nothing to do, while extraction gave the line-data partition's
  ``scan_en`` branch 420 ps.

On extracted parasitics the stage buffered one net in the second
revision's line-data partition and 150 nets of the top (157 buffers), and
the detailed route of the touched nets ended with no marker in both.

3 Result
========

The following table gives the top before and after.  Sign-off figures come
from ``signoff run signoff/rqc_top.toml --only slack,electrical`` and
flat timing from ``make flat-timing``.

=========================  ==================  ==================
Figure                     Release layout      New layout
=========================  ==================  ==================
Setup at SS, top's views   +42.1 ps            +14.0 ps
Hold at FF, top's views    +2.7 ps             +12.8 ps
Slew pins over the limit   16 / 9 / 4          none
(SS / TT / FF)
Flat setup at SS           -19.9 ps (3 ends)   +14.1 ps
Flat hold at FF            -3.5 ps (19 ends)   +11.4 ps
Cells after the eco stage  not recorded        36,323
Router markers             0                   0
=========================  ==================  ==================

The top's worst setup path now runs inside the top (from a write-lane
place's ``head_valid`` to the line read hold register, +14.0 ps), where the
release layout's was a port path.  The second revision's line-data
partition was laid out again with the eco stage and passes its electrical
check at every corner (setup +67.7 ps, hold +10.4 ps).  The complete
sign-off runs of these layouts are in the run table and in run record
*Closure: sign-off runs of both revisions*.
