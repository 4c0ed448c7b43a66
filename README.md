# Sodalite-RQC

Sodalite-RQC is the remote queue converter of a scale-up NIC, in ASAP7 at
850 MHz.  Host stores and loads on 64-byte doorbell lines (CXL.mem M2S Req
and RwD, answered on S2M NDR and DRS) become enqueue and dequeue operations
on rings in remote memory, carried by fetch-adds, reads and slot writes on
credit-based fabric lanes.  The block has two levels: `rqc_top` with four
copies of the bank partition `rqc_bank` (128 queues, a descriptor SRAM, a
ticket SRAM and the tracker each) and one line-data partition
`rqc_linedata` (128 payload lines in four 64x256 SRAMs).  Configuration is
APB3 on its own clock.

![Final layout of rqc_top](doc/images/rqc_top_final.png)

The picture shows the final layout of `rqc_top` (commit ed93253): the four
banks along the north edge, `rqc_linedata` on the south edge over the wide
pins, the top's own cells in the south-west and south-east regions, the
spine and the south strip, and the top's M6 wires in the band that each
partition leaves free beside the spine.  The partitions' final layouts are
in `doc/images/`.

## Targets and measured figures

Every level has been taken through clock tree, routing, a scan shift
repair (top), fill, GDS and a complete run of the sign-off command in both
modes at the slow, typical and fast corners.  The figures below come from
those runs and from the project's own checks on the same layouts, at
commit ed93253 (RTL frozen at 4659f3e).  Paths into the SRAMs rest on
their typical-only views and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, func, every level | met | 55 / 127 / 39 ps (bank / line data / top) | sign-off slack |
| Hold at FF, func and shift, every level | met | 13 / 10 / 8 ps at FF, both modes | sign-off slack |
| Flat timing across the hierarchy | met | setup 18.3 ps at SS, hold 8.5 ps at FF | `make flat-timing` |
| Router markers | none | 0 / 0 / 0 (bank / line data / top) | sign-off routing |
| DRC beyond a stock block | none | 0 / 0 / 3,970 (top: M7.W.2 329, V6.S.1-2-3 3,641; open) | sign-off drc |
| Utilization, banks / line data, final layout | 51% / 44% | 50.8% / 43.0% | `make layout-checks` |
| Channels between partitions | at most 12 um | 12.00 um spine, 2.16 um between banks | `make layout-checks` |
| Spine crossing (review DR-8) | under 70% of the tracks | 69.5% of M4 between u_bank2 and u_bank3 | `make layout-checks` |
| SLVT share | at most 28% | 0% at every level | `make layout-checks` |
| FF hold at SRAM inputs (review DR-12) | met | 18.6 ps (bank), 18.1 ps (line data) | `make layout-checks` |
| Static IR drop, partition / top share | 1% / 2% | 0.23% / 0.22% / 0.16% (bank / line data / top) | sign-off ir |
| Scan chains | every chain shifts | 12 chains at the top, all pass | `make scan-shift` |
| No unknown control output after reset | none | none in 3,397 clk cycles | `make xcheck` |
| Line and branch coverage | 90% | 99.3% / 98.3% at the top | sign-off coverage |
| Mutants, 30 over all modules / 20 in control | 85% / 70% | bank 26 of 30 and 16 of 20; line data 25 of 30 (open) and 17 of 20; top 23 of 30 (open) and its control draw passes | sign-off mutants |
| Throughput, equal mix, round trips 80 + 79 cycles | at least 54 GB/s | 39.97 GB/s (open) | bench `test=workload` |
| Throughput, round trips 48 + 47 cycles (the envelope at 24 entries) | 54 GB/s | 54.42 GB/s | bench `test=roundtrips` |
| Stores alone / loads alone, round trips 48 + 47 cycles | figure | 54.42 / 39.40 GB/s (commit 1f72371) | bench `test=roundtrips` |
| Store to fetch-add, uncontended | at most 10 cycles | 8 | bench `test=latency` |
| Fetch-add response to slot write, uncontended | at most 10 cycles | 9 | bench `test=latency` |
| Die area at RTL freeze | goal | 8,380 / 18,028 / 76,488 um² (bank / line data / top) | sign-off goals |
| Signed off at every level | SIGNOFF PASS | rqc_bank PASS; rqc_linedata and rqc_top not yet | sign-off |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`,
`doc/partitions.rst`, `doc/integration.rst`), the review table
(`doc/design_review.rst`) and the protocol models (`make model`); the RTL
at full size, frozen at commit 4659f3e; the testbench with its ring
reference model; constraints of every level and mode; the whole layout
flow of every level to GDS and hand-off views (`make views-LEVEL`: LEF,
Liberty for SS, TT and FF, netlist, SPEF, SDC and GDS); the project's own
checks (`doc/checks.rst`, `doc/scan_and_flat.rst`,
`doc/verification.rst`).

Open, each listed in `signoff/pending` with its figure:

* The throughput goal at round trips of 159 cycles is missed at the chosen
  tracker depth of 24 (39.97 GB/s against 54).  The requirements accept 24
  entries with the target held under 96 cycles of round trip (54.42 GB/s).
* Mutants: the top's draw catches 23 of 30 and the line-data partition's
  25 of 30, against 26.  Their survivors change nothing at the ports, only
  timing, or cannot be reached (`doc/verification.rst`, section 4).  The
  bank's draws pass (26 of 30, 16 of 20).
* The top's GDS, traced with the partitions', has one short between two of
  its nets at the pins cfg_wdata[18] and [19] of u_bank3, which the
  router's own check does not see.
* rqc_bank is signed off (SIGNOFF PASS).  rqc_linedata failed only its
  mutants in its last complete run; its mutant draw now passes, and the
  complete run has not been repeated.  The top failed its DRC deck (329 M7
  width and 3,641 V6 spacing markers in the via stacks that join the M6
  supply straps to the M9 straps), its LVS trace (one short) and its level
  check, which read the partitions' GDS from their views folder rather than
  the files that their own runs judged; the configuration now names those.
* The bank's entry rules changed after the RTL freeze (design review,
  section on changes after the freeze): a store leaves the last two free
  tracker entries to loads, and loads claim as at the kept-slot limit once
  loads and kept slots hold `TRACKER_DEPTH - 4` entries.
* Loads alone reach 39.40 GB/s at round trips of 48 + 47 cycles, held by
  the 11-cycle credit loop of fab_rsp_rd and, at this round trip, by the
  tracker depth (run record *Throughput of stores alone and loads
  alone*).
* The top's static IR drop (0.16%) is fed over all its M9 straps; no bump
  positions are given, so the figure is optimistic.
* A bank's head copy is safe only within 2^31 tickets of the remote head,
  which is a rule for software.
* The second revision (the DMA strip at the north edge) has not been
  started.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean
checkout.  It synthesizes, floorplans and places all three levels, proves
the bank's placed netlist equal to the RTL, holds every placed level to the
floorplan and scan targets, and runs the sign-off command's lock, design,
bench, mutants and coverage checks, its early checks on every level's
placed DEF, the layout checks' self test and the four-state check.

`make signoff` rebuilds every level to its hand-off views and runs the
sign-off command on each level, partitions first, then the project's own
checks (`layout-checks`, `scan-shift`, `flat-timing`, `xcheck`).  Other
targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`,
`abstract-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`,
`views-LEVEL`, `picture-LEVEL`, `equiv` and `model`.  Each stage saves its
database under `build/LEVEL/` and is redone only when the content of its
inputs changes.

The project needs the sign-off command `signoff`, Verilator, Yosys,
OpenROAD, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts,
Rumur for `make model`, and the installed synthesis, layout, simulation
and equivalence tools.  `tools/README.rst` gives the tool versions and
which tool runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `bank/`, `linedata/`, `top/`, and `models/` of the kit SRAMs and clock gate for simulation |
| `tb/` | top-level testbench and ring reference model, the scan shift bench and the four-state monitor |
| `model/` | Murphi protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing, repair, final and view scripts, and `checks/` |
| `mk/` | make rules of the project's own checks |
| `tools/` | everything that names the installed tools |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |
| `doc/` | specification, interfaces, review, integration notes, checks, layout pictures |
| `runs/` | run table, sign-off figures and run records |
