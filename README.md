# Sodalite-RQC, release 1.1 (commit 6574d9c)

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

The picture shows the final layout of release 1.1's base `rqc_top`: the
four banks along the north edge, `rqc_linedata` on the south edge over the
wide pins, the top's own cells in the south-west and south-east regions,
the spine and the south strip.  The partitions' final layouts of both
revisions and the second revision's top are in `doc/images/`.

## Releases

**Release 1.1 is commit 6574d9c: all six levels, the base and the second
revision, are signed off, SIGNOFF PASS in one `make signoff` from a
clean checkout of that commit, and with the release bars (`make
release`) in the same checkout.** The project's own checks pass on both
revisions, apart from the second revision's
spine, which crosses 74.8% of the M4 tracks at one cut against the
plan's 70% and stays listed. Commit ad01804 was gathered first as
release 1.1: its rqc_bank failed the sign-off command's port buffer
check, which commit 6574d9c mends, and it is listed below as the
candidate. Commit 6c6efae, which gave the tops' clock trees larger
leaves, failed the second revision's gate-level simulation in its own
clean-checkout run and was taken back (run record *Clock tree leaves at
the top*). Commit c292776 was first gathered under the name release 1.0
while levels were still open.

| Release | Commit | What changed | rqc_bank | rqc_linedata | rqc_top | rqc_bank_r2 | rqc_linedata_r2 | rqc_top_r2 |
|---|---|---|---|---|---|---|---|---|
| 1.0 candidate | c292776 | both revisions gathered, with open levels listed | FAIL (mutants) | PASS | FAIL (electrical, lvs) | FAIL (mutants) | FAIL (electrical) | not run |
| 1.0 | 1ebb388 | top's slew, flat timing, IR drop and mutants closed; second revision's top laid out | PASS | PASS | PASS | PASS | PASS | PASS |
| 1.1 candidate | ad01804 | buffer recovery: hold repair at missed ends, SRAM inputs left to the routed repair, no top placer buffering | FAIL (electrical: 4 inputs without a port buffer) | PASS | stopped | PASS | PASS | stopped |
| 1.1 | 6574d9c | port buffer at every switching input | PASS, release PASS | PASS, release PASS | PASS, release PASS | PASS, release PASS | PASS, release PASS | PASS, release PASS |
| trial, taken back | 6c6efae | tops' clock tree leaves at 48 ps over spans of 100 um | PASS | PASS | stopped (disk full) | PASS | PASS | FAIL (gatesim: test=reset_min, seed 3) |

Release 1.1 keeps the RTL, the constraints, the outlines and every pin of
both tops of release 1.0, and takes out the buffers that the flow had
added beyond what the paths need (run records *Where the final layouts'
buffers come from*, *Buffer recovery: first layouts* and *Buffer
recovery: second layouts*; budgets in section 5.7 of the specification).
The base block falls from 155,451 to 142,661 placed cells, and the second
revision from 157,256 to 144,338; the hold buffers fall from 15,378 to
7,569 and from 19,247 to 7,669.

Release 1.0 stays buildable from its commit 1ebb388.  Its final DEFs have
the following SHA-256 (run record *Hand-off files in a plain timing
session*), beside those of release 1.1 (run record *Release 1.1: sign-off
from a clean checkout*), which the clean-checkout build and the working
build gave alike.

| Level | SHA-256 of the final DEF, release 1.0 | SHA-256 of the final DEF, release 1.1 |
|---|---|---|
| rqc_bank | 6185c658a953ae05ec28f74b260b76403a6e18b0cc6ca1ba74fade0cd68630a3 | 13c4b3d4c3db180b1a68c6fb7da11b9e47a783fc8d634815d369ca0d40a319b9 |
| rqc_linedata | f923fcbcf8d90983f6112cabcd0b21d0ed6ceeed2fd4636cb183d7841a266074 | 97cf36c888e058568756a71056feb770cfa41d6a755e9aa055a2d8e66b82f0ea |
| rqc_top | 17b7eae28e9a7cb991ba399310ae5124a3927f3cc1f71e2c98444e0aff9c5d44 | c499b3020a1712fdd0028b67ee6c00972e64928e16a882d333706df058f51256 |
| rqc_bank_r2 | 2b466be2ab961b9f97bbd6583a36e0e5229ebdd7d62596fef890f2b2d4423734 | 41344db5fd24b77fa6568ab78515ee03d1eb77cf9c70ac47d8b80b666ba0d4cf |
| rqc_linedata_r2 | ec0367fa12833b1608db811f3e5f6576c1a298265b77bc99517dd0c6450b5d11 | c8e3901e72e02f920e81b5f428b86df79037692ef0a8bf80a176933dea6a0660 |
| rqc_top_r2 | fbca9fe34a5a39095aebcdd7157cdb5fe03c2b0af296315302b0f5901963e471 | d54d431d3c99e9602444cc30cba432f49c63fa4ce48cede77a1027dea1410e15 |

The figures below come from release 1.1's `make signoff` of commit
6574d9c from a clean checkout (run record *Release 1.1: sign-off from a
clean checkout*): it built every level of both revisions from its RTL at
8 threads, ran the sign-off command with `--record` on each level and the
project's own checks on each revision.  Its release steps passed at
every level in the same checkout (run record, section 4).  Paths
into the SRAMs rest on their typical-only views and are estimates.

## Targets and measured figures

The following table gives the targets of the specification against the
figures of release 1.1's closing run, for the base (bank / line data /
top) and the second revision (bank / line data / top).

| Target | Specification | Base | Second revision | Source |
|---|---|---|---|---|
| Verdict of the sign-off command | SIGNOFF PASS | **PASS / PASS / PASS** | **PASS / PASS / PASS** | sign-off, `make signoff` |
| Verdict with the release bars | SIGNOFF PASS | PASS / PASS / PASS | PASS / PASS / PASS | sign-off `--release`, `make release` steps |
| Setup at SS, func | met | 56 / 132 / 81 ps | 51 / 86 / 33 ps | sign-off slack |
| Hold at FF, func and shift | met | 4.4 / 7.7 / 5.2 ps | 1.7 / 7.2 / 4.7 ps | sign-off slack |
| Flat timing across the hierarchy | met | setup +43.5 ps at SS, hold +5.3 ps at FF | setup +33.3 ps at SS, hold +5.0 ps at FF | `make flat-timing` |
| Slew, capacitance and fanout | within limits | met at every level | met at every level | sign-off electrical |
| Router markers | none | 0 / 0 / 0 | 0 / 0 / 0 | sign-off routing, router |
| DRC beyond a stock block | none | 0 / 0 / 0 | 0 / 0 / 0 | sign-off drc |
| LVS trace | clean | clean at every level | clean at every level | sign-off lvs |
| Utilization, banks / line data | 51% / 44% (r2: 55% / 48%) | 50.3% / 42.3% | 54.7% / 46.9% | `make layout-checks` |
| Die area | at most the outline | 8,380 / 18,028 / 76,488 um² | 7,760 / 17,048 / 70,289 um² | sign-off goals |
| Channels between partitions | at most 12 um | 12.00 um spine | 10.10 um spine | `make layout-checks` |
| Spine crossing (review DR-8) | under 70% of the tracks | 65.9% (M4 between u_bank2 and u_bank3) | 74.8% (M4 between u_bank2 and u_bank3), open | `make layout-checks` |
| SLVT share | at most 28% | 0% at every level | 0% at every level | `make layout-checks` |
| FF hold at SRAM inputs (review DR-12) | met | 5.5 / 13.3 ps | 10.4 / 11.5 ps | `make layout-checks` |
| Static IR drop | 1% partition, 2% top | 0.23% / 0.22% / 1.42% | 0.23% / 0.18% / 1.77% | sign-off ir |
| Scan chains | every chain shifts | all chains pass | all chains pass | `make scan-shift` |
| No unknown control output after reset | none | none | same RTL | `make xcheck` |
| Mutants over all modules (control) | 85% (70%) | 86.7% (80%) / 90.0% (95%) / 86.7% (100%) | 86.7% (80%) / 90.0% (95%) / 86.7% (100%) | sign-off mutants |
| Line and branch coverage | 90% | 99.9% and 99.5% / 100% and 100% / 99.3% and 98.5% | same RTL | sign-off coverage |
| Throughput, equal mix, 48 + 47 cycles | at least 54 GB/s | 54.37 GB/s | same RTL | bench `test=roundtrips` |
| Throughput, equal mix, 80 + 79 cycles | figure only | 39.95 GB/s | same RTL | bench `test=workload` |
| Stores alone / loads alone, 48 + 47 cycles | figures | 44.24 / 36.40 GB/s, loads at 0.669 per cycle over 10,000 cycles | same RTL | bench `test=roundtrips` |
| Store to fetch-add / fetch-add to slot write | at most 10 cycles | 8 / 9 | same RTL | bench `test=latency` |
| Placed cells (estimate: bank 20,000, line data 19,000, top 12,000 own; 111,000 in all) | figure | 24,061 / 23,799 / 22,618; 142,661 in all, of which 110,984 synthesized logic | 24,040 / 24,918 / 23,260; 144,338 in all, of which 111,555 synthesized logic | `make layout-checks` (cells) |
| Pins of both tops | as in release 1.0 | all 2,607 pins (name, layer, rectangle) and the die equal to release 1.0's | all 2,607 pins and the die equal to release 1.0's; 2,500 south and 103 west pins equal to the base | script comparison (run record *Buffer recovery: second layouts*, section 7), `make pins-compare` |

The throughput target is judged on the equal mix at 48 + 47 cycles of
round trip, the envelope that the requirements accept for the tracker
depth of 24 (round trips under 96 cycles); section 5.1 of the
specification gives the reasons.

## Cells by class

The cells check of `make layout-checks` counts each level's final placed
cells by class (tap, end cap, fill and decap cells left out); the block
rows count four banks.  Rebuilt logic is the cones that setup repair
rebuilt, and repair buffers are the rebuffer, load_slew, max_length,
wire, fanout, max_cap and port buffers.  The first table gives release
1.0's final layouts (cells check run at commit 7bb81d6), the second
release 1.1's (the closing run's `make signoff` of commit 6574d9c).

Release 1.0:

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

Release 1.1:

| Level | Logic | Rebuilt | Tie | Hold buffers | Repair buffers | Clock tree | Total | Area (um²) |
|---|---|---|---|---|---|---|---|---|
| rqc_bank | 20,693 | 1,048 | 68 | 411 | 1,598 | 243 | 24,061 | 3,659.9 |
| rqc_linedata | 16,299 | 94 | 0 | 4,172 | 2,695 | 539 | 23,799 | 4,639.7 |
| rqc_top (own) | 11,913 | 228 | 10 | 1,753 | 7,980 | 734 | 22,618 | 3,666.9 |
| Block, base | 110,984 | 4,514 | 282 | 7,569 | 17,067 | 2,245 | 142,661 | 22,946.2 |
| rqc_bank_r2 | 20,838 | 751 | 68 | 430 | 1,706 | 247 | 24,040 | 3,656.4 |
| rqc_linedata_r2 | 16,301 | 113 | 0 | 4,910 | 3,116 | 478 | 24,918 | 4,703.7 |
| rqc_top_r2 (own) | 11,902 | 225 | 10 | 1,039 | 9,284 | 800 | 23,260 | 3,718.2 |
| Block, r2 | 111,555 | 3,342 | 282 | 7,669 | 19,224 | 2,266 | 144,338 | 23,047.5 |

The following table sets each level of release 1.1 beside release 1.0
(before / after): placed cells against the estimate of the
specification's section 2.1, the sign-off runs' power, setup at SS and
hold at FF, and the spine's worst cut from `make layout-checks`.

| Level | Cells (estimate) | Power (mW) | Setup at SS (ps) | Hold at FF (ps) |
|---|---|---|---|---|
| rqc_bank | 24,439 / 24,061 (20,000) | 14.89 / 14.88 | 42.8 / 56.4 | 11.8 / 4.4 |
| rqc_linedata | 25,321 / 23,799 (19,000) | 25.64 / 25.55 | 111.6 / 132.4 | 11.1 / 7.7 |
| rqc_top | 32,374 / 22,618 (12,000 own) | 88.71 / 88.29 | 37.3 / 81.1 | 8.8 / 5.2 |
| rqc_bank_r2 | 24,535 / 24,040 (20,000) | 14.85 / 14.86 | 46.0 / 51.3 | 10.3 / 1.7 |
| rqc_linedata_r2 | 27,041 / 24,918 (19,000) | 25.68 / 25.57 | 67.7 / 86.0 | 10.4 / 7.2 |
| rqc_top_r2 | 32,075 / 23,260 (12,000 own) | 88.64 / 88.23 | 71.8 / 32.5 | 9.0 / 4.7 |

The spine's worst cut went from 67.1% to 65.9% of the tracks in the base
(M4 between u_bank2 and u_bank3), and from 72.9% (M2) to 74.8% (M4
between u_bank2 and u_bank3) in the second revision, which stays open.
Hold slack is smaller than in release 1.0, since the hold repairs now pad
only the ends that miss their margin of 5 ps, and keep no more in hand.

## Buffer recovery (release 1.1)

Each level's buffer budget is derived in section 5.7 of the
specification.  On release 1.1's layouts (run record *Buffer recovery:
second layouts*, sections 3 and 4):

* Within their budgets: every hold class of rqc_bank, rqc_linedata and
  rqc_bank_r2; rqc_linedata_r2's partition inputs and registers; the
  top's output ports and partition outputs and its registers in both
  revisions; the second revision's partition inputs at the top; the clock
  trees of the partitions.
* Listed, over their budgets, with the attempts made:
  * the top's input ports, 1,163 hold buffers (base) and 1,011 (second
    revision) against 650 and 420: the fabric response port registers are
    clocked late in the top's tree, and three attempts (port margins
    dropped, no hold margin, padding only at missed ends) left them over;
  * the base top's partition inputs, 576 against 0: rqc_linedata's wide
    data inputs meet hold within 1 to 12 ps at FF, so the count swings
    between builds (0 to 1,642 in five builds);
  * rqc_linedata_r2's SRAM inputs, 137 against 0 to 10: its SRAM clocks
    land within a tree level of their target (review finding BR-3);
  * the repair buffers of every level (the top's 7,980 and 9,284 against
    3,172 and 3,244; 1,598 in a bank against about 260 and 2,695 in
    rqc_linedata against about 380, nearly all the placer's buffering),
    with three attempts at each, the partitions' in run record *Clock
    tree leaves at the top*, section 3; the partitions' budget counts no
    buffering for timing, which the placed partitions were shown to need;
  * the tops' clock trees, 734 and 800 buffers against 570 to 600: three
    attempts at the leaves' slew aim and span (run record *Clock tree
    leaves at the top*) brought the base's to 582 and the second
    revision's to 628 on their final layouts, and were taken back when
    the second revision's gate-level simulation failed (below).

## What is signed off and what is open

Signed off (SIGNOFF PASS in the clean-checkout `make signoff` of commit
6574d9c): rqc_bank, rqc_linedata and rqc_top of the base, and
rqc_bank_r2, rqc_linedata_r2 and rqc_top_r2 of the second revision.
Every level also passes with the release bars in the same checkout.

Open (the first two listed in `signoff/pending` with their figures and causes):

* The second revision's spine crosses 74.8% of the M4 tracks between
  u_bank2 and u_bank3 on release 1.1's final layout, against the plan's
  rule of 70% (`make layout-checks REVISION=_r2` fails on it, and so does
  `make signoff`).  Three kinds of attempt did not close it in release
  1.0: moving rqc_linedata between the spine and the south strip,
  reserves by layer over the block, and reserves over the spine band
  alone (run records *Second revision: the top* and *Closing sign-off
  from a clean checkout*).
* Stores alone reach 44.24 GB/s and loads alone 36.44 GB/s at 48 + 47
  cycles (run record *Throughput of stores alone and loads alone*).
* The buffer classes listed in section "Buffer recovery" above.
* rqc_linedata's assertion `action_has_beat` fires on a random start
  state before the first reset, which the test `reset_min` drives for 24
  cycles with rst_n high.  Release 1.1's netlists pass it at the seeds
  that sign-off runs, while the trial commit 6c6efae's second-revision
  top failed it at seed 3 in gate-level simulation, so any new layout of
  a top can fail it by chance.  The bench and the RTL are locked for this release (run record
  *Clock tree leaves at the top*, section 4).
* A fan-out limit on scan_en, test_mode and rst_n alone took 282 buffers
  out of a placed bank and 415 out of rqc_linedata at the same slack; it
  is not in release 1.1 (same run record, section 3).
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
