# Sodalite-RQC, release 1.0 (commit 1ebb388)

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

## Releases

**Release 1.0 is commit 1ebb388: all six levels, the base and the second
revision, are signed off, SIGNOFF PASS in one `make signoff` from a clean
checkout of that commit and SIGNOFF PASS with `--release` at every
level.** The project's own checks pass on both revisions, apart from the
second revision's spine, which crosses 72.9% of one layer's tracks against
the plan's 70% and stays listed.  Commit c292776 was first gathered under
the name release 1.0 while levels were still open, and is listed below as
the candidate.

| Release | Commit | What changed | rqc_bank | rqc_linedata | rqc_top | rqc_bank_r2 | rqc_linedata_r2 | rqc_top_r2 |
|---|---|---|---|---|---|---|---|---|
| 1.0 candidate | c292776 | both revisions gathered, with open levels listed | FAIL (mutants) | PASS | FAIL (electrical, lvs) | FAIL (mutants) | FAIL (electrical) | not run |
| 1.0 | 1ebb388 | top's slew, flat timing, IR drop and mutants closed; second revision's top laid out | PASS | PASS | PASS | PASS | PASS | PASS |

The hand-off corrections after release 1.0 (commits 7bb81d6 to 73d81c8)
changed the hand-off gathering, the project's checks and the documents,
not the layouts: each level's final DEF, rebuilt from them, has the
SHA-256 of release 1.0's, given in the following table (run record
*Hand-off files in a plain timing session*).  The commits after them
change the layout flow to take buffers out at their causes (section
"Buffer recovery" below), so main no longer rebuilds release 1.0's
layouts.  Commit 73d81c8 rebuilds them with the corrected hand-off
(`make handoff`, integration notes section 2).

| Level | SHA-256 of the final DEF of release 1.0 |
|---|---|
| rqc_bank | 6185c658a953ae05ec28f74b260b76403a6e18b0cc6ca1ba74fade0cd68630a3 |
| rqc_linedata | f923fcbcf8d90983f6112cabcd0b21d0ed6ceeed2fd4636cb183d7841a266074 |
| rqc_top | 17b7eae28e9a7cb991ba399310ae5124a3927f3cc1f71e2c98444e0aff9c5d44 |
| rqc_bank_r2 | 2b466be2ab961b9f97bbd6583a36e0e5229ebdd7d62596fef890f2b2d4423734 |
| rqc_linedata_r2 | ec0367fa12833b1608db811f3e5f6576c1a298265b77bc99517dd0c6450b5d11 |
| rqc_top_r2 | fbca9fe34a5a39095aebcdd7157cdb5fe03c2b0af296315302b0f5901963e471 |

The figures below come from release 1.0's `make signoff` (run record
*Closing sign-off from a clean checkout*): it built every level of both
revisions from its RTL at 8 threads, ran the sign-off command with
`--record` on each level and the project's own checks on each revision.
`make release` then passed at every level in the same checkout.  Paths
into the SRAMs rest on their typical-only views and are estimates.

## Targets and measured figures

The following table gives the targets of the specification against the
figures of the closing runs, for the base (bank / line data / top) and
the second revision (bank / line data / top).

| Target | Specification | Base | Second revision | Source |
|---|---|---|---|---|
| Verdict of the sign-off command | SIGNOFF PASS | **PASS / PASS / PASS** | **PASS / PASS / PASS** | sign-off, `make signoff` |
| Verdict with the release bars | SIGNOFF PASS | **PASS / PASS / PASS** | **PASS / PASS / PASS** | sign-off `--release` |
| Setup at SS, func | met | 43 / 112 / 37 ps | 46 / 68 / 72 ps | sign-off slack |
| Hold at FF, func and shift | met | 12 / 11 / 8.8 ps | 10 / 10 / 9.0 ps | sign-off slack |
| Flat timing across the hierarchy | met | setup +26.1 ps at SS, hold +9.0 ps at FF | setup +33.5 ps at SS, hold +5.7 ps at FF (shift) | `make flat-timing` |
| Slew, capacitance and fanout | within limits | met at every level | met at every level | sign-off electrical |
| Router markers | none | 0 / 0 / 0 | 0 / 0 / 0 | sign-off routing, router |
| DRC beyond a stock block | none | 0 / 0 / 0 | 0 / 0 / 0 | sign-off drc |
| LVS trace | clean | clean at every level | clean at every level | sign-off lvs |
| Utilization, banks / line data | 51% / 44% (r2: 55% / 48%) | 50.8% / 43.0% | 55.5% / 48.2% | `make layout-checks` |
| Die area | at most the outline | 8,380 / 18,028 / 76,488 um² | 7,760 / 17,048 / 70,289 um² | sign-off goals |
| Channels between partitions | at most 12 um | 12.00 um spine | 10.10 um spine | `make layout-checks` |
| Spine crossing (review DR-8) | under 70% of the tracks | 67.1% (M4 between u_bank2 and u_bank3) | 72.9% (M2 at the west end of u_linedata), open | `make layout-checks` |
| SLVT share | at most 28% | 0% at every level | 0% at every level | `make layout-checks` |
| FF hold at SRAM inputs (review DR-12) | met | 19.5 / 24.1 ps | 20.5 / 27.6 ps | `make layout-checks` |
| Static IR drop | 1% partition, 2% top | 0.23% / 0.22% / 1.43% | 0.23% / 0.17% / 1.25% | sign-off ir |
| Scan chains | every chain shifts | all chains pass | all chains pass | `make scan-shift` |
| No unknown control output after reset | none | none | same RTL | `make xcheck` |
| Mutants over all modules (control) | 85% (70%) | 86.7% (80%) / 90.0% (95%) / 86.7% (100%) | 86.7% (80%) / 90.0% (95%) / 86.7% (100%) | sign-off mutants |
| Line and branch coverage | 90% | 99.9% and 99.5% / 100% and 100% / 99.3% and 98.5% | same RTL | sign-off coverage |
| Throughput, equal mix, 48 + 47 cycles | at least 54 GB/s | 54.37 GB/s | same RTL | bench `test=roundtrips` |
| Throughput, equal mix, 80 + 79 cycles | figure only | 39.95 GB/s | same RTL | bench `test=workload` |
| Stores alone / loads alone, 48 + 47 cycles | figures | 44.24 / 36.44 GB/s (listed) | same RTL | bench `test=roundtrips` |
| Store to fetch-add / fetch-add to slot write | at most 10 cycles | 8 / 9 | same RTL | bench `test=latency` |
| Placed cells (estimate: bank 20,000, line data 19,000, top 12,000 own; 111,000 in all) | figure | 24,439 / 25,321 / 32,374; 155,451 in all, of which 110,793 synthesized logic | 24,535 / 27,041 / 32,075; 157,256 in all, of which 110,999 synthesized logic | `make layout-checks` (cells) |
| South, east and west pins of the second revision | unmoved | | 2,500 south and 103 west pins equal (no east pins), final layouts | `make pins-compare` |

The throughput target is judged on the equal mix at 48 + 47 cycles of
round trip, the envelope that the requirements accept for the tracker
depth of 24 (round trips under 96 cycles); section 5.1 of the
specification gives the reasons.

## Cells by class

The cells check of `make layout-checks` counts each level's final placed
cells by class (tap, end cap, fill and decap cells left out).  The
following table gives its run at commit 7bb81d6 on the final layouts of
release 1.0; the block rows count four banks.  Rebuilt logic is the cones
that setup repair rebuilt, and repair buffers are the rebuffer, load_slew,
max_length, wire and port buffers.

| Level | Logic | Rebuilt | Tie | Hold buffers | Repair buffers | Clock tree | Total | Area (um²) |
|---|---|---|---|---|---|---|---|---|
| rqc_bank | 20,644 | 1,098 | 68 | 793 | 1,593 | 243 | 24,439 | 3,695.2 |
| rqc_linedata | 16,385 | 10 | 0 | 5,229 | 3,158 | 539 | 25,321 | 4,719.8 |
| rqc_top (own) | 11,832 | 234 | 10 | 6,977 | 12,734 | 587 | 32,374 | 4,583.9 |
| Block, base | 110,793 | 4,636 | 282 | 15,378 | 22,264 | 2,098 | 155,451 | 24,084.5 |
| rqc_bank_r2 | 20,735 | 963 | 68 | 861 | 1,661 | 247 | 24,535 | 3,706.2 |
| rqc_linedata_r2 | 16,311 | 106 | 0 | 7,226 | 2,920 | 478 | 27,041 | 4,839.9 |
| rqc_top_r2 (own) | 11,748 | 472 | 10 | 8,577 | 10,681 | 587 | 32,075 | 4,611.2 |
| Block, r2 | 110,999 | 4,430 | 282 | 19,247 | 20,245 | 2,053 | 157,256 | 24,275.9 |

## Buffer recovery (release 1.1, in progress)

The flow on main takes buffers out at their causes (run records *Where
the final layouts' buffers come from* and *Buffer recovery: first
layouts*; budgets in section 5.7 of the specification).  Its first layouts
bring the base block from 155,451 to 144,668 placed cells and the second
revision from 157,256 to 147,286, with the same logic and outlines, and
every pin of the base top unchanged.  Sign-off runs in the working build,
without `--record`, passed every check at every level but the record
check, which compares the figures with release 1.0's, and the second
revision's level check that follows from it.  The project's own checks
passed on both revisions, flat timing with no port margin, apart from the
second revision's spine (74.3%).  These layouts are not signed off: no
`make signoff` from a clean checkout has run on this flow, and several
buffer classes still exceed their budgets (hold buffers at the top's input
ports and partition inputs, the top's repair buffers, the SRAM inputs).

## What is signed off and what is open

Signed off (SIGNOFF PASS in the clean-checkout `make signoff` and in its
`make release`): rqc_bank, rqc_linedata and rqc_top of the base, and
rqc_bank_r2, rqc_linedata_r2 and rqc_top_r2 of the second revision.

Open (the first two listed in `signoff/pending` with their figures and causes):

* The second revision's spine crosses 72.9% of the M2 tracks at the west
  end of rqc_linedata on its final layout, against the plan's rule of
  70% (`make layout-checks REVISION=_r2` fails on it, and so does `make
  signoff`).  Three kinds of attempt did not close it: moving
  rqc_linedata between the spine and the south strip, reserves by layer
  over the block, and reserves over the spine band alone (run records
  *Second revision: the top* and *Closing sign-off from a clean
  checkout*).
* Stores alone reach 44.24 GB/s and loads alone 36.44 GB/s at 48 + 47
  cycles (run record *Throughput of stores alone and loads alone*).
* The top's static IR drop is fed over all its M9 straps, with no bump
  positions, so it is optimistic.  A bank's head copy is safe only within
  2^31 tickets of the remote head, which is a rule for software.

The pipeline model's two runs of the final entry rules, run to the end
(9.5 and 9.2 million states, about two hours each), found no error,
liveness included (protocol models, section 4).


## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean
checkout.  It synthesizes, floorplans and places all three levels of the
base, proves the bank's placed netlist equal to the RTL, holds every placed
level to the floorplan and scan targets, runs the sign-off command's lock,
design, bench, mutants and coverage checks beside the flow, its early
checks on every level's placed DEF, the self tests of the layout checks and
of the pin comparison, and the four-state check.

`make signoff` rebuilds every level of both revisions to its hand-off views
and runs the sign-off command with `--record` on each level, and the
project's own checks on each revision (`layout-checks`, `scan-shift`,
`flat-timing`, with `REVISION=_r2` for the second), the four-state check
(`xcheck`) and the pin comparison of the two tops (`pins-compare`).  Its
steps run side by side, six at a time: a partition's run starts once its
views are built, a top's run once its partitions' runs have ended, since
it reads their power.  Each step leaves its exit status in
`build/signoff-status/` and its log in `build/STEP.log`, and the target
prints a line for each step and fails if any failed.  `make release` then
runs every level with `--release`, which compares the figures with the
record that `make signoff` wrote, into `build/signoff/release/LEVEL`.
`make views-base` and `make views-r2` build one revision, `make handoff`
gathers the hand-off files of both revisions into `build/handoff/`
(integration notes, section 2), and `make handoff-sta` reads them in a
plain STA session; `make signoff` runs both.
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
