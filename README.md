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

This is release 1.1, built from commit 8f89560. Release 1.1 is release 1.0
(commit 3a869fe) with one functional change made as an ECO on its routed top:
while `ERROR.RETIRE_UNDERFLOW` is set, commits are refused, queued batches
are discarded, a batch in progress stops and `STATUS.TABLES_LOADED` is
cleared (interface specification, section Retire underflow block). The
released RTL, testbench and layout scripts are unchanged; the change lives
in `eco/underflow_block/` as patches that `make` applies to a copy, and in
the ECO stages of `flow/eco/`. In run `release_1.1`, from a fresh clone with
an empty build folder and an empty home folder, `make signoff` with the
sign-off command's release mode gave SIGNOFF PASS for `nhu_replica`, for the
released `nhu_top` and for the ECO's top `nhu_top-underflow_block`, and the
project's checks passed on both tops. The outline is unchanged: partition
122.472 by 159.3 um, die 604 by 201.5 um (121,706 um2). `signoff/pending`
has no row, so no target is open. The records *ECO underflow_block* and
*Release 1.1* in `runs/` give the details, and *Release 1.0* those of the
first release.

## Targets and results

Figures come from the run named beside them (records in `runs/`). Run
`release_1.0` was built from commit 3a869fe and run `release_1.1` from commit
8f89560; the partition is the same in both. Figures through an SRAM rest
on typical-only SRAM views, and power and drop take the SRAMs at the
specification's fixed power, so these are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 5% OCV, 30 ps setup and 10 ps hold uncertainty | setup +83.6 ps and hold +2.8 ps (partition), +91.7 ps and +8.5 ps (ECO's top); flat +74.5 ps and +12.9 ps | `release_1.1` |
| Ring clock | 250 MHz, asynchronous | crossings listed and passed; flat setup and hold met | `release_1.1` |
| Throughput | 8 lookups per cycle for the block | 8.000 | `release_1.1`, bench `test=workload` |
| Latency | at most 12 cycles | 8 | `release_1.1`, bench `test=workload` |
| Clock insertion and skew | 600 ps and 100 ps | 451 ps and 51 ps at SS, 326 ps and 73 ps at FF, flat | `release_1.1` |
| SLVT share | at most 25% of cells | 1.78% partition, 4.27% top, 2.34% block | `release_1.1` |
| Outline | at most 19,510 um2 (partition) and 121,706 um2 (top), locked goals | 19,509.79 um2 and 121,706 um2 | `release_1.1` |
| Partition utilization and shape | 54%, about 1.3 times taller than wide | 54.0% routed, 122.472 by 159.3 um (1.30) | `release_1.1` |
| Channels | at most 12 um | 11.88 um | `release_1.1` |
| Pins | lanes north, retire south, ring west | held by both floorplan checks on the routed databases; release 1.1's abstract has release 1.0's pins and outline | `release_1.1` |
| Layers | partition M6, top M7, M8 and M9 power | held by sign-off's routing check | `release_1.1` |
| Static IR drop | 3% per rail at 1.25 times peak (1.9% top, 0.5% partition at peak) | top 1.29%, partition 0.26% at peak (sign-off); whole block 1.77% VDD and 1.93% VSS at 1.25 times peak (maps) | `release_1.1` |
| DRC | no error | 0 at every level, on sign-off's sampled windows | `release_1.1` |
| Mutants and coverage | 26 of 30 and 14 of 20 | partition 30 and 19, top 29 and 20, ECO top 29 and 20; 99.5% of lines and 99.3% of branches (ECO top) | `release_1.1` |
| Timing exceptions | each with its reason | 2 in the partition, 21 in the top over 5,338 endpoints, listed in the specification | `release_1.1` |
| Cells | about 20,000 per partition, 15,000 at the top | 9,175 and 6,027 logic cells synthesized (ECO's top 6,217), 13,006 and 15,117 routed (ECO's top); 67,141 in the block | `release_1.1` |
| SRAMs | 34 | 34 (`BANKS` = 2) | |
| ECO | its own ceilings, nothing moved | 348 cells added, 182 removed, 0 moved or resized, 766 nets rerouted of at most 800; equivalent to the resynthesized patch | `release_1.1` |
| Sign-off | SIGNOFF PASS at every level | PASS for `nhu_replica`, `nhu_top` and `nhu_top-underflow_block`, release mode | `release_1.1` |

Three kinds of figure meet their limits as estimates only: timing through
the SRAMs, whose views are typical only (the nearest SRAM path has 12.9 ps of
hold at FF), power and drop, which take the SRAMs at a fixed power, and DRC,
which sign-off runs on sampled windows. The cell counts stay well below the
plan's estimates, and no logic was added to reach them. The release 1.0 top
(`nhu_top`) is still built and signed off by `make signoff`, because the ECO
starts from its routed database.

What stays open: no target and no sign-off item. These limits stay and are
written down in the records: hold margins are thin (+2.8 ps in the
partition, +8.5 ps at the top at FF), the SRAM views are typical only, DRC
runs on sampled windows, the kit has no antenna rules, and most cells are
RVT although the plan names LVT as the base (the ECO's cells are LVT). The
release 1.1 block cannot undo the harm of a single false retire, which is
done before the underflow is seen (interface specification, section Retire
underflow block).

## Hand-off

`make signoff` followed by `make handoff` builds the hand-off set of
release 1.1 in `build/handoff/nhu_top` and `build/handoff/nhu_replica`: GDS
(the ECO's top with the partition merged, and the partition alone), LEF
abstracts, Liberty at SS, TT and FF, the routed netlists, SPEF,
self-contained SDC by mode and corner, the drop maps of both rails at 1.25
times peak with their tile figures, and a manifest with the commit and a
checksum of every file. Each view is read back before the manifest is
written, and the top's abstract is checked against both the ECO's and
release 1.0's routed database. The integration notes describe the set and
what changed for integration in release 1.1 (nothing at the pins).

## Use

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing: sign-off's function checks of both levels and of the ECO's top, the partition flow through placement with its floorplan and constraint checks and equivalence, the early sign-off run of both levels, the unit benches of both releases, and the release 1.1 cases on the released RTL |
| `make bench` | Every run of the testbench on the RTL |
| `make model` | The Murphi models of the epoch protocol at both releases (outside CI, about eleven minutes) |
| `make layouts` | Both levels from the RTL to GDS, with the partition's views (LEF, Liberty at three corners) |
| `make signoff` | `make layouts`, the ECO (`make eco-gds`), the sign-off command on the partition, the released top and the ECO's top, the floorplan checks on the routed databases and the project checks on both tops (scan shift, four-state, flat timing, SLVT share, drop maps), and the release 1.1 cases on the released RTL |
| `make eco-gds` | The ECO of release 1.1 on the released top, stage by stage: patched copy, synthesis, differing registers, cones, netlist, placement, route, timing, fill, GDS |
| `make place-replica`, `make place-top` | Synthesis, floorplan and placement of each level |
| `make handoff` | After `make signoff`: the hand-off set of both levels in `build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode and corner, drop maps, manifest), each view read back and checked |
| `make unit`, `make eco-unit` | Unit benches and the proofs of the staging order and the partition's queues, on the released RTL and on the patched copy |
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
| `rtl/` | SystemVerilog of both levels, one module per file, as released in 1.0 |
| `eco/` | Patches of release 1.1 (RTL, testbench, reference model), the ECO's frozen table and its list of added and removed cells |
| `tb/`, `model/` | Testbench and reference model; Murphi models in `model/murphi/` |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | Floorplan, power grid, scan, placement and clock scripts of each level, and the ECO stages |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table (`runs.csv`), run records and layout pictures |
| `tools/` | Everything specific to the tools that run the flow |
