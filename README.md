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

![Placed rqc_top](doc/images/rqc_top_placed.png)

The picture shows `rqc_top` after global placement (CI flow at commit
8ac0f7c): the four banks along the north edge, `rqc_linedata` on the
south edge over the wide pins, and the top's own cells in the spine and the
south-west and south-east regions.

## Targets and measured figures

The figures below were measured at commit 8ac0f7c, by the CI run of that
commit unless the run column names another.  Placed figures are at the
slow corner with ideal clocks, placement parasitics and the SRAMs' typical
views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, equal mix, round trips 80 + 79 cycles | at least 54 GB/s | 39.97 GB/s (open) | bench `test=workload` |
| Throughput, round trips 48 + 47 cycles (the envelope at 24 entries) | 54 GB/s | 54.42 GB/s | bench `test=roundtrips` |
| Store to fetch-add, uncontended | at most 10 cycles | 8 | bench `test=latency` |
| Fetch-add response to slot write, uncontended | at most 10 cycles | 9 | bench `test=latency` |
| Testbench runs | pass, under 40 s together | 11 of 11 pass, about 30 s in Verilator | bench |
| Mutants, drawn at the top over every module | 26 of 30, and 14 of 20 in control logic | 20 of 30 (open), control draw passes | `signoff --only mutants` |
| rqc_bank cells (estimate 20,000) | TRACKER_DEPTH 24 to 40, nearest 20,000 | 21,456 synthesized, 24,568 placed at depth 24 | CI flow |
| rqc_linedata cells (estimate 19,000) | | 16,602 synthesized, 21,611 placed | CI flow |
| rqc_top own cells (estimate 12,000) | | 12,039 synthesized, 24,771 placed with taps | CI flow |
| Placed setup WNS at SS, every level | no worse than -59 ps | 0.000 / 0.000 / 0.000 ns (bank / line data / top) | CI flow |
| Utilization, banks / line data | 51% / 44% | 48.9% / 43.3% | floorplan check in CI |
| Spine and channels between partitions | at most 12 um | 12.00 um | floorplan check in CI |
| SLVT share | at most 28% of cells | 0% (RVT and LVT only) | floorplan check in CI |
| Placed bank netlist equal to the RTL | proved | proved | CI flow |
| Signed off at every level | SIGNOFF PASS | not yet | |

## What is closed and what is open

Closed at this commit: the specification (`doc/plan.rst`,
`doc/interface.rst`, `doc/partitions.rst`, `doc/integration.rst`), the
review table (`doc/design_review.rst`) and the protocol models
(`make model`, `doc/protocol_models.rst`); the RTL of every unit at full
size; the self-checking testbench with its ring reference model; the
constraints of every level and mode; synthesis, floorplan, scan swap and
chain stitching, supply grid and global placement at every level, with
placed timing met at the slow corner.

Open:

* The throughput goal at round trips of 159 cycles is missed at the chosen
  tracker depth of 24 (signoff/pending).  The requirements accept 24
  entries with the target held under 96 cycles of round trip.
* The bank is 21% over its cell estimate at the smallest legal depth.
* The first full pass is under way.  Both partitions have been taken
  through clock tree, routing and a final stage by hand (run records of
  25 December 2026).  The line-data partition still has 49 router markers
  and slew misses, and the top is not routed.  No level has a complete
  sign-off run yet, so nothing is signed off.
* Coverage, gate-level simulation, the scan shift simulation, flat timing
  and the four-state check belong to the first full pass and have not run.
* `STORE_CAP + KEPT_LIMIT` at their reset values exceeds the bound that
  the protocol models give (`doc/interface.rst`, section 5.4), and a bank's
  head copy is safe only within 2^31 tickets of the remote head.

## Building and testing

The test command is `make ci`, which `.ci/run` calls from a clean
checkout.  It synthesizes, floorplans and places all three levels, proves
the bank's placed netlist equal to the RTL, holds every placed level to the
floorplan and scan targets (`scripts/check_floorplan.py`, with its self
test on a deliberately bad case), and runs the sign-off command's lock,
design, bench and mutants checks and its early checks on every level.

Other targets: `make synth-LEVEL`, `floorplan-LEVEL`, `place-LEVEL`,
`abstract-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `final-LEVEL`,
`views-LEVEL`, `picture-LEVEL`, `equiv` and `model` (protocol models,
outside CI).  Each stage saves its database under `build/LEVEL/` and is
redone only when the content of its inputs changes.

The project needs the sign-off command `signoff`, Verilator, Yosys,
OpenROAD, KLayout, Python 3, the ASAP7 platform of OpenROAD-flow-scripts,
Rumur for `make model`, and the installed synthesis, layout and
equivalence tools.  `tools/README.rst` gives the tool versions and which
tool runs each step.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | RTL: `common/` wrappers, `bank/`, `linedata/`, `top/`, and `models/` of the kit SRAMs and clock gate for simulation |
| `tb/` | top-level testbench and ring reference model |
| `model/` | Murphi protocol models |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, grid, placement, clock tree, routing and view scripts |
| `tools/` | everything that names the installed tools |
| `signoff/`, `designs/` | sign-off configurations, locked limits, open items |
| `scripts/`, `tests/cases/` | the project's own checks and their test inputs |
| `doc/` | specification, interfaces, review, integration notes |
| `runs/` | run table and records |
