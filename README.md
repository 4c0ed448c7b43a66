# Sodalite-RQC, release 1.0

Sodalite-RQC is the remote queue converter of a scale-up NIC, in ASAP7 at
850 MHz.  Host stores and loads on 64-byte doorbell lines (CXL.mem M2S Req
and RwD, answered on S2M NDR and DRS) become enqueue and dequeue operations
on rings in remote memory, carried by fetch-adds, reads and slot writes on
credit-based fabric lanes.  The block has two levels: `rqc_top` with four
copies of the bank partition `rqc_bank` (128 queues, a descriptor SRAM, a
ticket SRAM and the tracker each) and one line-data partition
`rqc_linedata` (128 payload lines in four 64x256 SRAMs).  Configuration is
APB3 on its own clock.  Two revisions ship: the base for the current
stepping, and a second revision (`_r2`) for the next stepping, whose DMA
engine takes a strip of 8% of the block's height along the north edge.

![Final layout of rqc_top](doc/images/rqc_top_final.png)

The picture shows the final layout of the base's `rqc_top`: the four banks
along the north edge, `rqc_linedata` on the south edge over the wide pins,
the top's own cells in the south-west and south-east regions, the spine
and the south strip.  The partitions' final layouts of both revisions and
the second revision's top are in `doc/images/`.

## Release 1.0

Release 1.0 gathers both revisions as they stand.  The base revision is
laid out and judged at every level; the second revision's partitions are
laid out and judged, and its top is not closed.  **Of the six levels only
the base's rqc_linedata is signed off (SIGNOFF PASS); the others are
not.**  Every miss is listed in
`signoff/pending` with its figure and cause, and the following sections
give them.  The figures come from complete runs of the sign-off command
with `--record`, made level by level rather than by one `make signoff`,
on the layouts that `make` built at 8 threads (the base at commit
5ce7b85, the second revision's partitions at 8480334 and a12683a, RTL of
commit ab71ea9, testbench of 911ea9c; later commits change no flow step
of these levels), and from the project's own checks on the same layouts
(run record *Release 1.0: sign-off runs of both revisions*).
`signoff run --release` was not run: it must follow a recorded run, every
level but rqc_linedata has open items, which a release run fails, and the
time of this release did not allow a second complete run of each level.
Paths into the SRAMs rest on their typical-only views and are estimates.

## Targets and measured figures

The following table gives the targets of the specification against the
figures of the release runs, for the base (bank / line data / top) and the
second revision (bank / line data; its top is not closed).

| Target | Specification | Base | Second revision | Source |
|---|---|---|---|---|
| Verdict of the sign-off command | SIGNOFF PASS | FAIL / **PASS** / FAIL | FAIL / FAIL / no layout | sign-off |
| Setup at SS, func | met | 43 / 112 / 42 ps | 46 / 68 ps | sign-off slack |
| Hold at FF, func and shift | met | 12 / 11 / 2.7 ps | 10 / 10 ps | sign-off slack |
| Flat timing across the hierarchy | met | setup -19.9 ps at SS, hold -3.5 ps at FF (open) | not run (no top) | `make flat-timing` |
| Slew, capacitance and fanout | within limits | met / met / 16 slew misses at SS (open) | met / 9 slew misses at SS (open) | sign-off electrical |
| Router markers | none | 0 / 0 / 0 | 0 / 0 / 98,439 | sign-off routing, router |
| DRC beyond a stock block | none | 0 / 0 / 0 | 0 / 0 / no layout | sign-off drc |
| LVS trace | clean | clean / clean / clean (no short) | clean / clean / no layout | sign-off lvs |
| Utilization, banks / line data | 51% / 44% (r2: 55% / 48%) | 50.8% / 43.0% | 55.5% / 48.2% | `make layout-checks` |
| Die area | at most the outline | 8,380 / 18,028 / 76,488 um² | 7,760 / 17,048 / 70,289 um² (outline) | sign-off goals |
| Channels between partitions | at most 12 um | 12.00 um spine | 12.00 um spine (floorplan) | `make layout-checks` |
| Spine crossing (review DR-8) | under 70% of the tracks | 67.1% (M2 at the west end of u_linedata) | not run (no global route kept) | `make layout-checks` |
| SLVT share | at most 28% | 0% at every level | 0% | `make layout-checks` |
| FF hold at SRAM inputs (review DR-12) | met | 19.5 / 24.1 ps | 20.5 / 27.6 ps | `make layout-checks` |
| Static IR drop | 1% partition, 2% top | 0.23% / 0.22% / 0.20% (partitions' power from their Liberty views, an estimate) | 0.23% / 0.17% | sign-off ir |
| Scan chains | every chain shifts | all chains pass | partitions' chains pass | `make scan-shift` |
| No unknown control output after reset | none | none | same RTL | `make xcheck` |
| Mutants over all modules (control) | 85% (70%) | 86.7% (80%) / 90.0% (95%) / 86.7% (100%), bank and top from later draws | 83.3% (80%) open / 90.0% (95%) | sign-off mutants |
| Line and branch coverage | 90% | 99.9% and 99.5% / 100% / 99.3% and 98.5% | same RTL | sign-off coverage |
| Throughput, equal mix, 48 + 47 cycles | at least 54 GB/s | 54.37 GB/s | same RTL | bench `test=roundtrips` |
| Throughput, equal mix, 80 + 79 cycles | figure only | 39.95 GB/s | same RTL | bench `test=workload` |
| Stores alone / loads alone, 48 + 47 cycles | figures | 44.24 / 36.44 GB/s (listed) | same RTL | bench `test=roundtrips` |
| Store to fetch-add / fetch-add to slot write | at most 10 cycles | 8 / 9 | same RTL | bench `test=latency` |
| South, east and west pins of the second revision | unmoved | | 2,500 south and 103 west pins equal (no east pins) | `make pins-compare` |

The throughput target is judged on the equal mix at 48 + 47 cycles of
round trip, the envelope that the requirements accept for the tracker
depth of 24 (round trips under 96 cycles); section 5.1 of the
specification gives the reasons.  The second revision's pins were compared
on its top as placed and as routed (its layout has no final stage) against
the base's top.

## What is signed off and what is open

Signed off: rqc_linedata of the base (SIGNOFF PASS in its release run).
Closed in this release: the top's DRC in its supply via stacks and its LVS
shorts at partition pins (run record *Top: supply via stacks and shorts
at partition pins*), the tracker's entry rules with their review and tests (design review,
section on changes after the freeze), the reset values of `LIMITS`, the
credit rules after rst_n, the second revision's levels, flow and outlines
with its partitions' layouts, and the pin comparison.

Open, each listed in `signoff/pending` with its figure and cause:

* rqc_bank: its mutant draw changed with the entry-rule change and caught
  25 of 30 in the release run (26 needed).  With the parts early_reread,
  read_latency and last_line a run of the design, bench and mutant checks
  catches 26 of 30 (section 4.5 of the verification results), but no
  complete sign-off run of the bank has been made since, so it is not
  signed off.  The second revision's bank draw was not run again and stays
  in the list.
* rqc_top: slew at 16 pins at SS, most on the test_mode and scan_en nets,
  which case analysis holds constant so that no repair step buffers them,
  and the level check, which needs the bank signed off and found no
  partition run on the views copies of the partitions' GDS that the top
  had merged (the top now merges their final GDS).
* Flat timing of the base misses by 19.9 ps of setup on three fabric
  request outputs and 3.5 ps of hold on nineteen fabric response inputs,
  while the top's own sign-off slack on the partitions' views passes.
* rqc_linedata_r2: slew at 9 pins at SS, on nets that the routed repair
  left in the partition's crowded middle.
* rqc_top_r2: since the banks stand 0.018 um higher, at the base's place
  against the top's M4 and M6 tracks, the detailed route leaves no marker
  (46 before, at the banks' pin edges), and the level has a final layout
  and hand-off views.  Its sign-off slack and electrical checks pass
  (setup +82.3 ps at SS, hold +9.3 ps at FF), as do its routing, clock
  and constraint checks, flat timing and the scan shift.  The spine check
  reads 74.3% of the M4 tracks at one cut against 70%, and the sign-off
  command's drc, lvs, ir, power and RTL checks have not run on it (run
  record *Second revision: the top*).
* Stores alone reach 44.24 GB/s and loads alone 36.44 GB/s at 48 + 47
  cycles (run record *Throughput of stores alone and loads alone*).
* The pipeline model's runs of the final entry rules do not finish within
  five minutes and are kept out of `make model` (protocol models, section
  4); the review of the change found no deadlock by reasoning.
* The top's static IR drop is fed over all its M9 straps, with no bump
  positions, so it is optimistic.  A bank's head copy is safe only within
  2^31 tickets of the remote head, which is a rule for software.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean
checkout.  It synthesizes, floorplans and places all three levels of the
base, proves the bank's placed netlist equal to the RTL, holds every placed
level to the floorplan and scan targets, runs the sign-off command's lock,
design, bench, mutants and coverage checks beside the flow, its early
checks on every level's placed DEF, the self tests of the layout checks and
of the pin comparison, and the four-state check.

`make signoff` rebuilds every level of both revisions to its hand-off views
and runs the sign-off command on each level, partitions first, then the
project's own checks on each revision (`layout-checks`, `scan-shift`,
`flat-timing`, with `REVISION=_r2` for the second), the four-state check
(`xcheck`) and the pin comparison of the two tops (`pins-compare`).
`make views-base` and `make views-r2` build one revision, and `make
handoff` gathers the top's views of both revisions into `build/handoff/`.
Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`,
`abstract-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`,
`views-LEVEL`, `picture-LEVEL`, `pin-notches`, `equiv` and `model`, where
LEVEL is one of `rqc_bank`, `rqc_linedata`, `rqc_top` and their `_r2`
forms.  Each stage saves its database under `build/LEVEL/` and is redone
only when the content of its inputs changes.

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
| `flow/` | floorplan, grid, placement, clock tree, routing, repair, final and view scripts of each level and revision, and `checks/` |
| `mk/` | make rules of the project's own checks |
| `tools/` | everything that names the installed tools |
| `signoff/`, `designs/` | sign-off configurations of both revisions, locked limits, open items |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |
| `doc/` | specification, interfaces, review, integration notes, checks, layout pictures |
| `runs/` | run table, sign-off figures and run records |
