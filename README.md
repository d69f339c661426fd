# Tamarisk-NHU

Tamarisk-NHU is the epoch-versioned next-hop update engine of a switch ASIC.
It serves four ingress pipelines with two lookup lanes each and lets software
replace next-hop entries in batches while lookups continue at full rate. Every
adjacency and encapsulation entry has two version slots in separate SRAMs, so
a batch writes only the slot that no live packet reads, and a drain tracker
counts the lookups in flight per epoch before a slot is rewritten. The block
is `nhu_top`, with four copies of one hardened partition `nhu_replica` (one
table replica, eight SRAMs) and two staging SRAMs of its own, in ASAP7 at
1.0 GHz.

![Routed top: the west column with the staging buffers, four partitions along the north edge, the update trunk in the south band](runs/nhu_top.png)

This is release 1.0, built from commit 3a869fe. Both levels are signed off:
in run `release_1.0`, from a fresh clone with an empty build folder and an
empty home folder, the whole sign-off run of `nhu_replica` and of `nhu_top`
gave SIGNOFF PASS with the frozen outline as a goal of the locked limits, and
the project's own checks passed. The RTL is frozen, and the partition outline
of 122.472 by 159.3 um and the die of 604 by 201.5 um (121,706 um2) with it.
`signoff/pending` has no row, so no target is open. The records *Closure against the
frozen outline* and *Release 1.0* in `runs/` give the details.

## Targets and results

Figures come from the run named beside them (records in `runs/`). Run
`release_1.0` was built from commit 3a869fe. Figures
through an SRAM rest on typical-only SRAM views, and power and drop take the
SRAMs at the specification's fixed power, so these are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup and 10 ps hold uncertainty | setup +83.6 ps and hold +2.8 ps (partition), +91.8 ps and +8.2 ps (top); flat +73.9 ps and +12.9 ps | `release_1.0` |
| Ring clock | 250 MHz, asynchronous | crossings listed and passed; flat setup and hold met | `release_1.0` |
| Throughput | 8 lookups per cycle for the block | 8.000 | `release_1.0`, bench `test=workload` |
| Latency | at most 12 cycles | 8 | `release_1.0`, bench `test=workload` |
| Clock insertion and skew | 600 ps and 100 ps | 451 ps and 51 ps at SS, 326 ps and 74 ps at FF, flat | `release_1.0` |
| SLVT share | at most 25% of cells | 1.78% partition, 4.31% top, 2.34% block | `release_1.0` |
| Outline | at most 19,510 um2 (partition) and 121,706 um2 (top), locked goals | 19,509.79 um2 and 121,706 um2 | `release_1.0` |
| Partition utilization and shape | 54%, about 1.3 times taller than wide | 54.0% routed, 122.472 by 159.3 um (1.30) | `release_1.0` |
| Channels | at most 12 um | 11.88 um | `release_1.0` |
| Pins | lanes north, retire south, ring west | held by both floorplan checks on the routed databases | `release_1.0` |
| Layers | partition M6, top M7, M8 and M9 power | held by sign-off's routing check | `release_1.0` |
| Static IR drop | 3% per rail at 1.25 times peak (1.9% top, 0.5% partition at peak) | top 1.29%, partition 0.26% at peak (sign-off); whole block 1.77% VDD and 1.93% VSS at 1.25 times peak (maps) | `release_1.0` |
| DRC | no error | 0 at both levels, on sign-off's sampled windows | `release_1.0` |
| Mutants and coverage | 26 of 30 and 14 of 20 | partition 30 and 19, top 29 and 20; 99.1% of lines and 98.7% of branches | `release_1.0` |
| Timing exceptions | each with its reason | 2 in the partition, 21 in the top over 5,338 endpoints, listed in the specification | `release_1.0` |
| Cells | about 20,000 per partition, 15,000 at the top | 9,184 and 6,030 synthesized, 13,006 and 14,951 routed; 66,975 in the block | `release_1.0` |
| SRAMs | 34 | 34 (`BANKS` = 2) | |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels | `release_1.0` |

Three kinds of figure meet their limits as estimates only: timing through
the SRAMs, whose views are typical only (the nearest SRAM path has 12.9 ps of
hold at FF), power and drop, which take the SRAMs at a fixed power, and DRC,
which sign-off runs on sampled windows. The cell counts stay well below the
plan's estimates, and no logic was added to reach them.

## Hand-off

`make signoff` followed by `make handoff` builds the hand-off set in
`build/handoff/nhu_top` and `build/handoff/nhu_replica`: GDS (the top with
the partition merged, and the partition alone), LEF abstracts, Liberty at SS,
TT and FF, the routed netlists, SPEF, self-contained SDC by mode and corner,
the drop maps of both rails at 1.25 times peak with their tile figures, and a
manifest with the commit and a checksum of every file. Each view is read back
before the manifest is written. The integration notes describe the set and
what an integrator needs.

## Use

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing: sign-off's function checks, the partition flow through placement with its floorplan and constraint checks and equivalence, the early sign-off run of both levels, and the unit benches |
| `make bench` | Every run of the testbench on the RTL |
| `make model` | The Murphi models of the epoch protocol (outside CI, about five minutes) |
| `make layouts` | Both levels from the RTL to GDS, with the partition's views (LEF, Liberty at three corners) |
| `make signoff` | `make layouts`, the sign-off command on both levels, the floorplan checks on the routed databases and the project checks (scan shift, four-state, flat timing, SLVT share, drop maps) |
| `make place-replica`, `make place-top` | Synthesis, floorplan and placement of each level |
| `make handoff` | After `make signoff`: the hand-off set of both levels in `build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode and corner, drop maps, manifest), each view read back and checked |
| `make unit` | Unit benches and the proofs of the staging order and the partition's queues |
| `make pin-table` | The pin table of the integration notes, from the routed top's abstract |

The test command is `make ci`. `build/` holds every result and is never
committed.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level counts as signed off. Synthesis,
placement and routing, simulation and equivalence checking run on the tools
that `tools/README.rst` lists with their versions and steps. OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, KLayout, Verilator, Python 3 and Rumur
(for `make model`) are used as installed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | Testbench and reference model; Murphi models in `model/murphi/` |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | Floorplan, power grid, scan, placement and clock scripts of each level |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table (`runs.csv`), run records and layout pictures |
| `tools/` | Everything specific to the tools that run the flow |
