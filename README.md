# Sodalite-RQC, release 1.2 (commit a381228)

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

The picture shows the final layout of release 1.2's base `rqc_top`: the
four banks along the north edge, `rqc_linedata` on the south edge over the
wide pins, the top's own cells in the south-west and south-east regions,
the spine and the south strip.  The partitions' final layouts of both
revisions and the second revision's top are in `doc/images/`.

## Releases

**Release 1.2 is commit a381228.  The four partitions of both revisions
are signed off (SIGNOFF PASS, and PASS with the release bars).  Both tops
stand at SIGNOFF OPEN: every check passes except the goals, where the two
throughput goals of the specification are missed and listed in
`tb/pending`, and the release bars, which admit no open item, fail them
on those goals alone.  So release 1.2 is not signed off as a whole.**  The
project's own checks pass on both revisions apart from the second
revision's spine (73.4% of the M4 tracks at one cut against the plan's
70%), which `make layout-checks REVISION=_r2` and so `make signoff`
fail on, and which stands in `tb/pending` as well.

| Release | Commit | What changed | rqc_bank | rqc_linedata | rqc_top | rqc_bank_r2 | rqc_linedata_r2 | rqc_top_r2 |
|---|---|---|---|---|---|---|---|---|
| 1.0 | 1ebb388 | top's slew, flat timing, IR drop and mutants closed; second revision's top laid out | PASS | PASS | PASS | PASS | PASS | PASS |
| 1.1 | 6574d9c | buffer recovery, port buffer at every switching input | PASS, release PASS | PASS, release PASS | PASS, release PASS | PASS, release PASS | PASS, release PASS | PASS, release PASS |
| 1.2 | a381228 | three bank and top defects mended, equal-mix throughput measure, second revision's top placed at a density of 0.26 | PASS, release PASS | PASS, release PASS | OPEN, release FAIL (goals: throughput) | PASS, release PASS | PASS, release PASS | OPEN, release FAIL (goals: throughput) |

Earlier candidates and trials are given in the run records (*Release 1.0*,
*Release 1.1: sign-off from a clean checkout*, *Clock tree leaves at the
top*).  Release 1.2 changes the RTL of the bank and of the top and keeps
the constraints, the top outlines and every pin of both tops (run record
*Equal-mix throughput and the issue-stage mend*):

* a load that waits for a tracker entry no longer starves the saves and
  head re-reads that free entries, so the bank no longer hangs (testbench
  parts entry_wait and reread_polled);
* a `QCMD` write keeps a saved ticket when `HEAD` is that ticket or one
  past it, and drops it for a new ring (saved_rewrite);
* `sb_idle` and `STATUS.idle` stay high while the block holds only kept
  slots (kept_idle);
* the throughput target is judged on an equal mix of stores written and
  loads answered with an entry over three round-trip splits, where it is
  missed (below).

The final DEFs of releases 1.1 and 1.2 have the following SHA-256.
Those of release 1.0 are in the run record *Hand-off files in a plain
timing session*.

| Level | SHA-256 of the final DEF, release 1.1 | SHA-256 of the final DEF, release 1.2 |
|---|---|---|
| rqc_bank | 13c4b3d4c3db180b1a68c6fb7da11b9e47a783fc8d634815d369ca0d40a319b9 | fec69b686b5ad0966b87fd65b736f6e93fb3f917bfd8eac87c84a13a7938d640 |
| rqc_linedata | 97cf36c888e058568756a71056feb770cfa41d6a755e9aa055a2d8e66b82f0ea | the same |
| rqc_top | c499b3020a1712fdd0028b67ee6c00972e64928e16a882d333706df058f51256 | dcf6e895168f9ce5c679016ce9fda38f816f403e329532eca9ff4568639504d2 |
| rqc_bank_r2 | 41344db5fd24b77fa6568ab78515ee03d1eb77cf9c70ac47d8b80b666ba0d4cf | 7eb3314f0f73eceae5213c7e965fff99e5704f5e53e2f1ec4b2e7c2523e7c510 |
| rqc_linedata_r2 | c8e3901e72e02f920e81b5f428b86df79037692ef0a8bf80a176933dea6a0660 | the same |
| rqc_top_r2 | d54d431d3c99e9602444cc30cba432f49c63fa4ce48cede77a1027dea1410e15 | 3e91b65e6da02ef75e12757e28447bdce6a3b117c7b9d75c76ba5f99bbe11d4a |

The figures below come from release 1.2's closing run (run record
*Equal-mix throughput and the issue-stage mend*, section 4).  It built
every level of both revisions at 8 threads in a clean checkout of commit
4b9c445.  The checkout was then moved to commit a381228, which adds one
testbench part, sets the second revision's bank outline goal and changes
documents, and `make signoff` ran there again with `--record`: it
rebuilt nothing, since no input of a stage had changed, and ran the
sign-off command on every level and the project's own checks on each
revision.  `make release` ran in the same checkout, level by level.
Later commits change documents and, in commit be78b23, a comment of the
second revision's top settings; a clean clone of that commit rebuilt the
second revision's levels (`make views-r2`) to the same final DEFs.  Paths
into the SRAMs rest on their typical-only views and are estimates.

## Targets and measured figures

The following table gives the targets of the specification against the
figures of release 1.2's closing run, for the base (bank / line data /
top) and the second revision (bank / line data / top).

| Target | Specification | Base | Second revision | Source |
|---|---|---|---|---|
| Verdict of the sign-off command | SIGNOFF PASS | **PASS / PASS / OPEN** (throughput goals) | **PASS / PASS / OPEN** (throughput goals) | sign-off, `make signoff` |
| Verdict with the release bars | SIGNOFF PASS | PASS / PASS / FAIL (throughput goals only; 28 checks pass) | PASS / PASS / FAIL (throughput goals only; 28 checks pass) | sign-off `--release`, `make release` steps |
| Setup at SS, func | met | 53 / 132 / 104 ps | 54 / 86 / 24 ps | sign-off slack |
| Hold at FF, func and shift | met | 5.0 / 7.7 / 3.7 ps | 2.8 / 7.2 / 4.1 ps | sign-off slack |
| Flat timing across the hierarchy | met | setup +39.9 ps at SS, hold +3.7 ps at FF | setup +14.0 ps at SS, hold +5.4 ps at FF | `make flat-timing` |
| Slew, capacitance and fanout | within limits | met at every level | met at every level | sign-off electrical |
| DRC beyond a stock block, LVS trace | none, clean | none, clean at every level | none, clean at every level | sign-off drc, lvs |
| Utilization, banks / line data | 51% / 44% (r2: 55% / 48%) | 50.8% / 42.3% | 55.0% / 46.9% | `make layout-checks` |
| Die area | at most the outline | 8,380 / 18,028 / 76,488 um² | 7,787 / 17,048 / 70,289 um² | sign-off goals |
| Channels between partitions | at most 12 um | 12.00 um spine | 10.10 um spine | `make layout-checks` |
| Spine crossing (review DR-8) | under 70% of the tracks | 63.9% (M4 between u_bank2 and u_bank3) | **73.4% (M4 between u_bank2 and u_bank3), open** | `make layout-checks` |
| SLVT share | at most 28% | 0% at every level | 0% at every level | `make layout-checks` |
| FF hold at SRAM inputs (review DR-12) | met | 6.7 / 13.3 ps | 5.5 / 11.5 ps | `make layout-checks` |
| Static IR drop | 1% partition, 2% top | 0.23% / 0.22% / 1.42% | 0.23% / 0.18% / 1.25% | sign-off ir |
| Scan chains | every chain shifts | all chains pass | all chains pass | `make scan-shift` |
| No unknown control output after reset | none | none | same RTL | `make xcheck` |
| Mutants over all modules (control) | 85% (70%) | 90.0% (80%) / 90.0% (95%) / 86.7% (95%) | same RTL | sign-off mutants |
| Line and branch coverage | 90% | 99.9% and 99.5% / 100% and 100% / 99.3% and 98.5% | same RTL | sign-off coverage |
| Throughput, equal mix, 48 + 47 cycles | at least 54 GB/s | **52.90 GB/s, open**; the bench's window of 4,000 cycles (52.73 to 52.94 over other such windows, 52.84 over 12,000) | same RTL | bench `test=roundtrips` |
| Throughput, equal mix, least over 15 + 80, 48 + 47, 80 + 15 | at least 54 GB/s | **46.19 GB/s (80 + 15), open**; the bench's window of 4,000 cycles (46.10 to 46.19 over other such windows, 46.12 over 12,000) | same RTL | bench `test=roundtrips` |
| Throughput, workload at 80 + 79 cycles | figure only | 39.78 GB/s | same RTL | bench `test=workload` |
| Stores alone / loads alone, 48 + 47 cycles | 54 GB/s, not a sign-off goal | **44.24 / 36.46 GB/s, open**; stores at 0.813 per cycle over 2,000 cycles, loads at 0.670 per cycle over 10,000 cycles | same RTL | bench `test=roundtrips` |
| Store to fetch-add / fetch-add to slot write | at most 10 cycles | 8 / 9 | same RTL | bench `test=latency` |
| Placed cells (estimate: bank 20,000, line data 19,000, top 12,000 own; 111,000 in all) | figure | 24,313 / 23,799 / 22,615; 143,666 in all, of which 111,487 synthesized logic | 24,358 / 24,918 / 23,666; 146,016 in all, of which 112,074 synthesized logic | `make layout-checks` (cells) |
| Pins of both tops | as in release 1.0 | 2,500 south and 103 west pins equal to the second revision's | all 2,605 signal pins (name, layer, rectangle) and the die equal to release 1.1's, which equal release 1.0's | `make pins-compare`, script comparison (run record *Equal-mix throughput and the issue-stage mend*, section 4) |

The throughput target is judged on an equal mix of stores written and
loads answered with an entry, offered at one operation per cycle to 16
queues, over round trips that total 95 cycles at the tracker depth of 24
(section 5.1 of the specification).  The bench takes each rate over one
window of 4,000 cycles of one stream; offers do not pile up behind a
missing credit, and none waited for one in those windows.  Both of its
goals are missed and stand in `tb/pending`: at 48 + 47 cycles about 21 of
the 24 entries are in use and the claim rules answer some loads empty,
and at 80 + 15 cycles one operation per cycle would need about 25 entries
in use per bank.

## Cells by class

The cells check of `make layout-checks` counts each level's final placed
cells by class (tap, end cap, fill and decap cells left out); the block
rows count four banks.  Rebuilt logic is the cones that setup repair
rebuilt, and repair buffers are the rebuffer, load_slew, max_length,
wire, fanout, max_cap and port buffers.  The table gives release 1.2's
closing run; those of releases 1.0 and 1.1 are in section 2.1 of the
specification.

| Level | Logic | Rebuilt | Tie | Hold buffers | Repair buffers | Clock tree | Total | Area (um²) |
|---|---|---|---|---|---|---|---|---|
| rqc_bank | 20,820 | 1,251 | 68 | 399 | 1,467 | 308 | 24,313 | 3,694.9 |
| rqc_linedata | 16,299 | 94 | 0 | 4,172 | 2,695 | 539 | 23,799 | 4,639.7 |
| rqc_top (own) | 11,908 | 166 | 10 | 1,844 | 8,021 | 666 | 22,615 | 3,652.8 |
| Block, base | 111,487 | 5,264 | 282 | 7,612 | 16,584 | 2,437 | 143,666 | 23,072.1 |
| rqc_bank_r2 | 20,983 | 945 | 68 | 455 | 1,638 | 269 | 24,358 | 3,692.2 |
| rqc_linedata_r2 | 16,301 | 113 | 0 | 4,910 | 3,116 | 478 | 24,918 | 4,703.7 |
| rqc_top_r2 (own) | 11,841 | 269 | 10 | 1,364 | 9,410 | 772 | 23,666 | 3,753.5 |
| Block, r2 | 112,074 | 4,162 | 282 | 8,094 | 19,078 | 2,326 | 146,016 | 23,226.0 |

Against the budgets of section 5.7 of the specification, the clock trees
of the tops (666 and 772 against 570 to 600) and of the base bank (308
against 240 to 270) are over their ranges, and so are the repair buffers
of every level, as in release 1.1.  The hold buffers of the tops'
classes were not sorted again for this release.

## What is signed off and what is open

Signed off (SIGNOFF PASS in the closing run at commit a381228, and PASS
with the release bars in the same checkout): rqc_bank, rqc_linedata,
rqc_bank_r2 and rqc_linedata_r2.  rqc_top and rqc_top_r2 pass 27 checks
each and stand at SIGNOFF OPEN on the goals alone; with the release bars
they pass 28 checks and fail on the same goals.  Both revisions'
hand-off views come from that commit's `make handoff`.

Open:

* The throughput target (above), in `tb/pending` with its figures and
  causes.
* The second revision's spine crosses 73.4% of the M4 tracks between
  u_bank2 and u_bank3 on the final layout, against the plan's rule of
  70%, so `make layout-checks REVISION=_r2`, and with it `make signoff`,
  fails on it.  It stands in `tb/pending` under `spine_r2` with its
  figure.  Three kinds of attempt did not close it in release
  1.0 (run records *Second revision: the top* and *Closing sign-off from a
  clean checkout*).
* The second revision's top routed only at a placement density of 0.26,
  with about 1,500 more cells after the tree stage than at 0.30 (run
  record *Equal-mix throughput and the issue-stage mend*, section 3).
* Buffer classes over their budgets (section "Cells by class").
* The top's control mutant 93 survives (bank 3's pending flag of the
  lowest issue level inverted), because the bench runs the tests of the
  issue stage on one bank at its default draw.
* rqc_linedata's assertion `action_has_beat` can fire on a random start
  state before the first reset in the test `reset_min`, which drives 24
  cycles with rst_n high; a new layout of a top can fail it by chance
  (run record *Clock tree leaves at the top*, section 4).  Release 1.2's
  netlists passed it in the closing run.
* The top's static IR drop is fed over all its M9 straps, with no bump
  positions, so it is optimistic.  A bank's head copy is safe only within
  2^31 tickets of the remote head, which is a rule for software.
* Stores alone (44.24 GB/s) and loads alone (36.46 GB/s) at 48 + 47 cycles
  miss the 54 GB/s of one operation per cycle.  They are not sign-off
  goals, and stand in `tb/pending` with their causes.

The weaknesses of the testbench that the run record lists (section 5)
stand as well.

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
(`xcheck`), the pin comparison of the two tops (`pins-compare`) and the
hand-off check.  Its steps run side by side, six at a time: a partition's
run starts once its views are built, a top's run once its partitions' runs
have ended, since it reads their power.  Each step leaves its exit status
in `build/signoff-status/` and its log in `build/STEP.log`, and the target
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
| `tb/` | top-level testbench and ring reference model, the scan shift bench, the four-state monitor, and the open items of the bench (`tb/pending`) |
| `model/` | Murphi protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing, repair, final and view scripts of each level and revision, and `checks/` |
| `mk/` | make rules of the project's own checks |
| `tools/` | everything that names the installed tools |
| `signoff/`, `designs/` | sign-off configurations of both revisions and the specification's limits |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |
| `doc/` | specification, interfaces, review, integration notes, checks, layout pictures |
| `runs/` | run table, sign-off figures and run records |
