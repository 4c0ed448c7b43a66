.. ============================================================================
.. 2026-12-25-tracker-depth.rst : choice of TRACKER_DEPTH
.. ============================================================================

==========================
Tracker depth of rqc_bank
==========================

The bank's first synthesis at 40 entries (commit e50bb89) gave 48,804
cells, and its first placement 61,865, against the estimate of 20,000.
Most of it came from fields held in every entry and read through wide
multiplexers: ring base, size and limits, a recheck engine for waiting
stores, and a re-read timer per queue.  The entries now keep ticket, tag,
line, queue and retry budget alone, and slot writes, reads and re-reads
take the ring's fields from the descriptor SRAM as they pass the issue
slot (commits 7777841, 8735f7c and f279ecf).

==========  ==================  ===============  =========================
Depth       Synthesized cells   Placed cells     Run
==========  ==================  ===============  =========================
40, first   48,804              61,865           bank-depth40
40          31,903              37,918           final-bank
32          26,016              not placed       one synthesis
24          21,598              24,295           CI flow at commits f0ca29c and bdd981c
==========  ==================  ===============  =========================

Depth 24 brings the bank nearest its estimate, so it is the RTL default.
The bank is still 21% over the estimate at 24 entries.

The testbench was run at 40 entries on the bank RTL of the hour before the
depth changed, which held uncommitted edits, and at 24 entries on commit
edfdec4.  Every run passes at both depths.  The throughput figures are given in the following
table.

==========================  ===========  ===========
Figure (GB/s)               Depth 40     Depth 24
==========================  ===========  ===========
throughput_gbps (80, 79)    54.56        38.12
throughput_rt95_gbps        54.42        54.04
throughput_fa100_gbps       54.29        35.48
load_only_gbps              39.56        28.44
polled_throughput_gbps      53.44        21.61
==========================  ===========  ===========

The requirements accept 24 entries with the target held for round trips
under 96 cycles, which the 48 and 47 cycle run meets.  The workload at 80
and 79 cycles misses the specification's goal of 54 GB/s at 24 entries and
stands in the list of open items with its figure.  The loads-alone rate is
bound by the eight read-response credits as well as by the entries.

The CI run of commit bdd981c placed every level from a clean checkout at
this depth.  Setup WNS at placement was 0.000 ns at each level (SS, ideal
clocks, placement parasitics), and the floorplan check passed with the
bank at 48.3% and the line-data partition at 43.3% utilization.  The top
came out at 390.960 x 177.930 um, an aspect of 2.20.

Commit 8ac0f7c then changed the bank's entry rules (a store never takes
one of the last three free entries, and loads claim as at the kept-slot
limit while two or fewer are free), which closes a deadlock between
waiting stores and other queues' kept slots.  Its CI run gave the figures
in the following table.

=================================  ===========
Figure                             8ac0f7c
=================================  ===========
rqc_bank cells, synthesized        21,456
rqc_bank cells, placed             24,568
throughput_gbps (80, 79)           39.97
throughput_rt95_gbps               54.42
throughput_fa100_gbps              36.90
load_only_gbps                     25.93
polled_throughput_gbps             15.35
fullring_reread_rate               0.2466
=================================  ===========

The polled figure fell from 21.61 GB/s because loads now keep entries
free for the consumer of a full ring while sixteen kept slots are held.
