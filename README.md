# Tamarisk-NHU

Tamarisk-NHU is the epoch-versioned next-hop update engine of a switch ASIC.
It serves four ingress pipelines with two lookup lanes each and lets software
replace next-hop entries in batches while lookups continue at full rate. Every
adjacency and encapsulation entry has two version slots in separate SRAMs, so
a batch writes only the slot that no live packet reads, and a drain tracker
counts the lookups in flight per epoch before a slot is rewritten. The block
is `nhu_top`, with four copies of one hardened partition `nhu_replica` (one
table replica, eight SRAMs) and two staging SRAMs of its own, in ASAP7 at
1.0 GHz, and as a 1.2 GHz speed grade of the same function, outline and
pins.

![Routed top: the west column with the staging buffers, four partitions along the north edge, the update trunk in the south band](runs/nhu_top.png)

This is release 1.5: revision B1 of the 1.0 GHz block. Revision B1 is
revision B's routed top with one functional change made in the metal and via
layers alone, from its spare cells: software can clear the in-flight count of
the epoch that is not live, which recovers a lost retire report without a
core reset, and a `REVISION` register (0x0B) reads 0x0001 (interface
specification, section In-flight count clear; specification, section
Revision B1). 36 spare cells of 7 groups are reconnected and 13 pins moved;
no cell is added, removed, moved or resized, and the partition is revision
B's. Revision B1 is the 1.0 GHz part from release 1.5 on, and its
configuration is `nhu_top_rev_b-count_clear`. Revision B, release 1.1 and the
1.2 GHz grade stay built and signed off. In run `release_1.5`, from a fresh
clone of commit ec664a7 with an empty build folder and an empty home folder,
`make signoff` in the sign-off command's release mode gave SIGNOFF PASS for
all eight configurations (`nhu_replica`, `nhu_top`,
`nhu_top-underflow_block`, `nhu_replica_1200`, `nhu_top_1200`,
`nhu_replica_rev_b`, `nhu_top_rev_b`, `nhu_top_rev_b-count_clear`), the
project's checks passed on every top, and `make handoff` then built all four
hand-off sets in the same clone at commit 0ac8cd8, revision B1's after one
restart (record *Release 1.5: revision B1, an in-flight count clear in the
metal layers*). `signoff/pending` is empty.

Release 1.4 (run `release_1.4`, commit b7da297) added revision B: release
1.1's function implemented again from the sources on release 1.0's outline,
pins and grid, with the grade's clock structure and hold repair at 1.0 ns
and spare groups in both levels for changes in the metal and via layers
alone (specification, section Revision B). Its levels are
`nhu_replica_rev_b` and `nhu_top_rev_b`.

Release 1.3 (sign-off run from commit 8f48773, hand-off sets from commit
eb7c6cc) built the 1.2 GHz grade's layouts again for margin and fewer hold
cells: the top's core registers take their clock from taps on the
partitions' trunk, every repair keeps one hold margin of 5 ps and reads port
delays per corner, and the scan chains are ordered again after the clock
tree (record *Release 1.3: clock balance and hold recovery*). Each hand-off
set ships, for each level, the parasitics that its sign-off run extracted
and timed, with Liberty views written from them.

Release 1.2 (commit 729d130) added the 1.2 GHz grade of release 1.1: the
same sources, outline, pins and grid, implemented again with `core_clk` at
833 ps as the levels `nhu_replica_1200` and `nhu_top_1200`, whose cells keep
the names `nhu_replica` and `nhu_top` (specification, section 1.2 GHz
grade). The grade is LVT-based, repairs hold with the kit's delay cells,
keeps every hold cell off the lane ports and ends with a repair on the
routed database timed as sign-off times it, and both its abstracts have
release 1.0's pins and outline. Release 1.1 (commit 8f89560) is release
1.0 (commit 3a869fe) with one functional change made as an ECO on its routed
top: while `ERROR.RETIRE_UNDERFLOW` is set, commits are refused, queued
batches are discarded, a batch in progress stops and `STATUS.TABLES_LOADED`
is cleared (interface specification, section Retire underflow block). Its
change lives in `eco/underflow_block/` as patches that `make` applies to a
copy, and in the ECO stages of `flow/eco/`, and the 1.0 GHz levels are still
built and signed off by `make signoff`. The outline is unchanged: partition
122.472 by 159.3 um, die 604 by 201.5 um (121,706 um2). The records
*Release 1.5: revision B1, an in-flight count clear in the metal layers*,
*Release 1.4: revision B of the 1.0 GHz block*, *Release 1.3*, *Release 1.3: clock balance and hold recovery*, *Release
1.2*, *1.2 GHz grade*, *Timer correlation*, *Hand-off of the 1.2 GHz grade*,
*ECO underflow_block*, *Release 1.1* and *Release 1.0* in `runs/` give the
details.

## Release 1.3

Release 1.3 against release 1.2 at the grade (run `release_1.3`, commit
8f48773; the same layouts and figures as the working tree's run
`recovery_1.3`, whose routed DEF files are byte for byte the release run's):

| Figure | Release 1.2 (`speed_1200`, commit 729d130) | Release 1.3 (`release_1.3`, commit 8f48773) |
|---|---|---|
| Partition / top / flat slack | +14.8 / +9.4, +2.9 / +5.2, +1.5 / +11.1 ps | +41.5 / +5.7, +39.4 / +5.5, +37.8 / +6.2 ps |
| Top registers against the partitions' mean (flat, SS / FF) | +20.3 / -17.4 ps | -2.1 / -3.9 ps |
| Insertion / skew, SS and FF (flat) | 465 / 60, 319 / 61 ps | 436 / 54, 311 / 40 ps |
| Hold cells, partition / top | 3,384 / 6,152 | 354 / 412 |
| SLVT, block and top cells | 3.57%, 1,312 | 4.20%, 1,237 |
| Partition utilization | 54.08% | 53.03% |
| Power at 833 ps (block) | 363.0 mW | 362.2 mW |
| Drop at 1.25 times peak, whole block | 2.12% VDD, 2.31% VSS | 2.21% VDD, 2.31% VSS |
| Timer correlation, judged paths | within 3.0 ps (`timer_correlation_1200`, commit 0d14a9a) | within 0.3 ps (`timer_correlation_1.3`, commit cf7e72e, on databases byte-equal to the release run's) |
| Hand-off SPEF | the layout flow's own | sign-off's, tied by the DEF's checksum (`release_1.3`, hand-off at commit eb7c6cc: the flow's had a median 11% more capacitance a net) |

## Release 1.4: revision B

Revision B against release 1.1 at 1.0 GHz, from the release run
`release_1.4` (commit b7da297: `make signoff` in release mode from a fresh
clone, whose project checks include `make rev-b-checks`), with the timer
correlation and the hand-off check from the same layouts (record *Release
1.4: revision B of the 1.0 GHz block*). Slack is setup at SS and hold at FF.

| Figure | Release 1.1 (`release_1.1`, commit 8f89560) | Revision B (`release_1.4`, commit b7da297) |
|---|---|---|
| Partition / top / flat slack | +83.6 / +2.8, +91.7 / +8.5, +74.5 / +12.9 ps | +46.4 / +5.7, +90.1 / +8.0, +46.6 / +6.8 ps |
| Top registers and worst tap against the partitions' mean (flat) | not measured | +0.5 / -4.4 ps at SS / FF; worst tap -9.5 ps at FF |
| Insertion / skew, SS and FF (flat) | 451 / 51, 326 / 73 ps | 473 / 55, 337 / 41 ps |
| Hold cells, partition / top | 2,326 / 4,918 | 412 / 163 |
| Spare groups, partition / top | none | 18 groups, 252 cells (2.15%) / 51 groups, 714 cells (6.33%), worst reach 28.1 / 28.8 um |
| SLVT, partition / top / block | 1.78% / 4.27% / 2.34% | 1.73% / 1.58% / 1.70% |
| Partition utilization | 54.0% | 53.29% |
| Power (block), leakage at SS (partition / top) | 303.5 mW, 1.106 / 0.353 mW | 302.7 mW, 1.097 / 0.323 mW |
| Drop at 1.25 times peak, whole block | 1.77% VDD, 1.93% VSS | 1.77% VDD, 1.93% VSS |
| Lane inputs | 870 hold cells at the top | no cell but the port buffer on all 208 |
| Equivalence in the flow | partition after placement | both levels after the scan order and after the last repair |
| Top's SS Liberty view against flat timing, port paths | within 5.8 ps (hand-off of release 1.3, commit eb7c6cc, and again in run `release_1.4`) | within 8.2 ps (run `release_1.4`, commit b7da297) |
| Sign-off | PASS in release mode | PASS in release mode |

The released levels did not move: in the release run, which rebuilt every
level with the scripts that revision B shares, the routed DEF files of
releases 1.0, 1.1 and 1.3 (five in all) were byte for byte those of release
1.3, and revision B's partition was byte for byte that of the working tree's
run `rev_b_1.4`.

## Release 1.5: revision B1

Revision B1 against revision B, from the release run `release_1.5` (commit
ec664a7), whose project checks include `make rev-b1-checks`. The timer
correlation comes from the working tree's run `b1_1.5` (commit 53fd6df) on
the same DEF file (sha256 7893ab264b1d), and the masks from `make handoff` in
the release clone at commit 0ac8cd8 (record *Release 1.5: revision B1, an
in-flight count clear in the metal layers*). Slack is setup at SS and hold at
FF.

| Figure | Revision B (`release_1.4`, commit b7da297) | Revision B1 (`release_1.5`, commit ec664a7) |
|---|---|---|
| Top sign-off, func / shift | +90.1 / +8.0, +735.8 / +8.0 ps | +89.7 / +8.0, +735.6 / +8.0 ps |
| Flat timing, func / shift | +46.6 / +6.8, +730.1 / +6.8 ps | +46.2 / +6.8, +729.6 / +6.8 ps |
| Top registers and worst tap against the partitions' mean (flat) | +0.5 / -4.4 ps at SS / FF; worst tap -9.5 ps at FF | +0.8 / -4.3 ps; worst tap -9.6 ps at FF |
| Insertion / skew, SS and FF (flat) | 473 / 55, 337 / 41 ps | 473 / 55, 337 / 41 ps |
| Cells added, removed, moved, resized; nets rerouted | full implementation | 0, 0, 0, 0; 75 of at most 85 |
| Spare cells used at the top | none | 36 of 714, in 7 of 51 groups |
| Masks that differ from revision B | none, the base | V1 to V6 and M2 to M7; every base layer equal |
| Top chain shares, chains 0 to 7 | 224, 224, then 223 | 224 in four chains, 223 in four |
| Power (block), leakage at SS (top's own) | 302.74 mW, 0.3228 mW | 302.74 mW, 0.3228 mW |
| Drop at 1.25 times peak, whole block | 1.77% VDD, 1.93% VSS | 1.77% VDD, 1.93% VSS |
| Timer correlation, judged paths | within 1.9 ps | within 1.9 ps |
| Sign-off | PASS in release mode | PASS in release mode |

## Targets and results

Figures come from the runs named in the column heads (records in `runs/`).
Run `release_1.1` was built from commit 8f89560, run `release_1.4`
(commit b7da297) gave revision B's column and met every figure of the other
two again, and run `release_1.5` (commit ec664a7) gave revision B1's column
and built and signed off the other three again. Run `release_1.3` (commit
8f48773) built every level from a fresh clone in release mode, gave the
grade's column, and met every figure of the 1.0 GHz column again. Figures through an SRAM rest on
typical-only SRAM views, and power and drop take the SRAMs at the
specification's fixed power, so these are estimates. Slack is setup at SS
and hold at FF.

| Target | Limit | 1.0 GHz (release 1.1) | 1.2 GHz grade (`release_1.3`) | Revision B (`release_1.4`) | Revision B1 (`release_1.5`, commit ec664a7) |
|---|---|---|---|---|---|
| Core clock | 1.0 GHz, and 833 ps for the grade, at SS, 5% OCV, 30 ps setup and 10 ps hold uncertainty | partition +83.6 / +2.8 ps, ECO's top +91.7 / +8.5 ps, flat +74.5 / +12.9 ps | partition +41.5 / +5.7 ps, top +39.4 / +5.5 ps, flat +37.8 / +6.2 ps | partition +46.4 / +5.7 ps, top +90.1 / +8.0 ps, flat +46.6 / +6.8 ps | partition as revision B, top +89.7 / +8.0 ps, flat +46.2 / +6.8 ps |
| Ring clock | 250 MHz, asynchronous | crossings listed and passed; flat met | crossings listed and passed; flat met | crossings listed and passed; flat met | crossings listed and passed; flat met |
| Throughput | 8 lookups per cycle for the block | 8.000 | 8.000 at 833 ps (9.6 G lookups a second) | 8.000 | 8.000 |
| Latency | at most 12 cycles | 8 | 8 | 8 | 8 |
| Clock insertion and skew | 600 ps and 100 ps, at SS and FF | 451 / 51 ps SS, 326 / 73 ps FF (flat) | 436 / 54 ps SS, 311 / 40 ps FF (flat) | 473 / 55 ps SS, 337 / 41 ps FF (flat); the top's registers within 4.4 ps and each tap within 9.5 ps of the partitions | 473 / 55 ps SS, 337 / 41 ps FF (flat); the top's registers within 4.3 ps and each tap within 9.6 ps of the partitions |
| SLVT share | at most 25% of cells | 1.78% partition, 4.27% top, 2.34% block | 2.43% partition, 12.02% top, 4.20% block (LVT base) | 1.73% partition, 1.58% top, 1.70% block | as revision B: 1.73% partition, 1.58% top, 1.70% block |
| Outline | at most 19,510 um2 (partition) and 121,706 um2 (top), locked goals | 19,509.79 and 121,706 um2 | the same outline | the same outline | the same outline |
| Partition utilization and shape | 54%, about 1.3 times taller than wide | 54.0% routed, 122.472 by 159.3 um (1.30) | 53.03% routed, same outline | 53.29% routed, spares included, same outline | revision B's partition |
| Channels | at most 12 um | 11.88 um | 11.88 um | 11.88 um | 11.88 um |
| Pins | lanes north, retire south, ring west | held by both floorplan checks; abstract equals release 1.0's | release 1.0's pins exactly in both abstracts; no cell but the port buffer on the 208 lane inputs | release 1.0's pins exactly in both abstracts; no cell but the port buffer on the 208 lane inputs | revision B's pins, unchanged |
| Layers | partition M6, top M7, M8 and M9 power | held by sign-off's routing check | held by sign-off's routing check | held by sign-off's routing check | held by sign-off's routing check |
| Static IR drop | 3% per rail at 1.25 times peak (1.9% top, 0.5% partition at peak) | top 1.29%, partition 0.26% at peak; whole 1.77% VDD, 1.93% VSS at 1.25 times peak | top 1.54%, partition 0.31% at peak; whole 2.21% VDD, 2.31% VSS at 1.25 times peak | top 1.45%, partition 0.32% VDD at 1.25 times peak; whole 1.77% VDD, 1.93% VSS at 1.25 times peak | as revision B: whole 1.77% VDD, 1.93% VSS at 1.25 times peak |
| Power (workload) | none | 303.5 mW block, 70.2 mW partition | 362.2 mW block, 83.9 mW partition | 302.7 mW block, 70.1 mW partition | 302.7 mW block, 70.1 mW partition |
| DRC | no error | 0 at every level, on sign-off's sampled windows | 0 at both levels, on sampled windows | 0 at both levels, on sampled windows | 0 at both levels, on sampled windows |
| Mutants and coverage | 26 of 30 and 14 of 20 | partition 30 and 19, ECO top 29 and 20; 99.5% lines, 99.3% branches | the same, at 833 ps | partition 30 and 19, top 29 and 20; 99.5% lines, 99.3% branches | top 29 and 20 on the patched sources; 99.5% lines, 99.3% branches |
| Timing exceptions | each with its reason | 2 in the partition, 21 in the top over 5,338 endpoints | the same exceptions, bounds at 833 ps | the same exceptions as the 1.0 GHz levels | the same exceptions as revision B |
| Cells | about 20,000 per partition, 15,000 at the top | 9,175 and 6,217 logic cells synthesized; 13,006 and 15,117 routed | 9,335 and 6,006 logic cells synthesized; 11,400 and 10,287 routed | 9,184 and 6,215 logic cells synthesized; 11,697 and 11,280 routed, spares included | revision B's cells, none added |
| SRAMs | 34 | 34 (`BANKS` = 2) | 34 | 34 | 34 |
| ECO | its own ceilings, nothing moved | 348 cells added, 182 removed, 0 moved or resized, 766 nets rerouted of at most 800 | not an ECO: a full implementation | not an ECO: a full implementation, with 18 and 51 spare groups for the next change | metal only: 0 cells added, removed, moved or resized, 75 nets rerouted of at most 85, base layers kept |
| Sign-off | SIGNOFF PASS at every level | PASS for `nhu_replica`, `nhu_top` and `nhu_top-underflow_block`, release mode | PASS for `nhu_replica_1200` and `nhu_top_1200`, release mode | PASS for `nhu_replica_rev_b` and `nhu_top_rev_b`, release mode | PASS for `nhu_top_rev_b-count_clear` (with `nhu_replica_rev_b`), release mode |

Three kinds of figure meet their limits as estimates only: timing through
the SRAMs, whose views are typical only (at the grade's release 1.2 layouts, run `speed_1200`, SRAM paths kept
their margin also with the kit's TT-to-SS factor of 1.42 on the SRAM arcs;
that listing was not made again on release 1.3's layouts), power
and drop, which take the SRAMs at a fixed power, and DRC, which sign-off runs
on sampled windows. The cell counts stay well below the plan's estimates,
and no logic was added to reach them.

What stays open, each written down in the records with its figure: at the
grade's top, 268 hold cells on the staging SRAMs' write data keep 35 to 44 ps
of hold at sign-off, well beyond the 5 ps margin, because they were placed at
the clock tree stage while the ring interface's clock gate stood 16 ps from
its target; the top's two small clock taps run 10 to 12 ps before the
partitions at FF although the mean is within 4 ps; the hand-off's numeric
SDC at FF reads `scan_out[0]` at -0.5 ps of hold, against +5.5 ps at
sign-off, because numbers carry no common clock path credit; the 1.0 GHz
levels keep thin hold margins (+2.8 ps in the partition, +8.5 ps at the
ECO's top) with 2,326 and 4,918 hold cells, and are mostly RVT although the
plan names LVT as the base; the SRAM views are typical only, DRC runs on
sampled windows, the kit has no antenna rules, and the cell counts stay
below the plan's estimates.

Revision B leaves open, each written in record *Release 1.4: revision B of
the 1.0 GHz block* with its cause: three hold cell classes that keep more
than 15 ps beyond the 5 ps margin at sign-off (the partition's update trunk,
260 cells at a median 20.9 ps beyond it, and the SRAM pins of the partition,
16 cells at 36.2 ps, and of the top, 108 cells at 16.8 ps), placed by the
repairs before routing on estimated parasitics, which one attempt to trim on
the routed database did not close (run `rev_b_trim`); the top's spare share
of 6.33% against the 3% to 5% first expected, which the 30 um reach needs;
the release run started 99 minutes into its session, not in the first half
hour, because the first one, started in time, was stopped by a mistake of
this project and the top's drivers of two partition scan inputs changed
after it. At the kit's TT-to-SS factor of 1.42 on the SRAM arcs, revision
B's SRAM paths keep +260.2 ps of setup from the SRAMs and +173.2 ps into
them (`make rev-b-checks` of run `release_1.4`). The revision B
partition's `scan_in[0]` and `scan_in[1]` carry long unbuffered wires to a
far delay cell, so its view lumps 16 to 18 fF at those pins; the top drives
them with BUFx6f, and a direct user of the partition must drive them as
strongly (integration notes). The release 1.1 function cannot undo the harm
of a single false retire, which is done before the underflow is seen
(interface specification, section Retire underflow block).

Revision B1 leaves open, each written in record *Release 1.5: revision B1,
an in-flight count clear in the metal layers*: the release run started 75
minutes into its session, not in the first half hour, because B1's sources,
layout stages and checks were written in that session and the run was
started once they had passed in the working tree. The testbench's drain
check case pauses traffic for a moment, because a drain check can stall on a
lost report only after an underflow has stopped the batch before it; the
core reset case shows the zero counts and the recovery after it but cannot
tell a clear on its way from the reset's own clear. The protocol models let
a lost report meet no core reset, parity error or underflow, and offer no
write to the live epoch's `INFLIGHT` register; the testbench covers both.
`clk_core_tap_2` runs 9.6 ps before the partitions at FF, as in revision B,
within the 10 ps target. Sign-off's mutant check on the patched sources
keeps the staging unit's known survivor, whose state the unit proofs show
unreachable (record *Mutant survivors and the tests that answer them*).
`make handoff` in the release clone stopped once in revision B1's set,
because the clone was brought to the hand-off commit after the run and that
rewrote the committed drop maps (byte for byte the run's) with dates newer
than their summary, which the drop check compares; with the run's own files
back, `make handoff-rev-b1` passed. The hand-off's mask check took 183 s
against its time-out of 600 s.

## Hand-off

`make signoff` followed by `make handoff` builds one hand-off set for each
grade: release 1.1 in `build/handoff`, the 1.2 GHz grade in
`build/handoff_1200`, revision B in `build/handoff_rev_b` and revision B1 in
`build/handoff_rev_b1`, each with folders `nhu_top` and `nhu_replica`. Revision
B1's manifest also lists the masks that the change needs, the layers whose
shapes differ from revision B's GDS (V1 to V6 and M2 to M7), and its
hand-off fails if any other layer differs. A set
holds GDS (the top with its partition merged, and the partition alone), LEF
abstracts, Liberty at SS, TT and FF, the routed netlists, the SPEF that
each level's sign-off run extracted and timed (the Liberty views are written
from it), self-contained SDC by mode and corner, the drop maps of both rails at 1.25
times peak with their tile figures, and a manifest that names the grade and
gives the commit and a checksum of every file. Each view is read back before
the manifest is written, each top's abstract is checked against its own and
release 1.0's routed database, and the partition cell inside each merged GDS
is compared with the set's own partition GDS, because both grades' cells are
named `nhu_top` and `nhu_replica`. The integration notes describe the sets
and what differs between the grades (nothing at the pins).

## Use

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing: sign-off's function checks of both levels and of the ECO's top, the partition flow through placement with its floorplan and constraint checks and equivalence, the early sign-off run of both levels, the unit benches of both releases, the release 1.1 cases on the released RTL, and for the 1.2 GHz grade its testbench at 833 ps and its partition through placement with its checks, equivalence and early sign-off run, for revision B its partition through placement with its checks, equivalence, spare check and early sign-off run, and for revision B1 sign-off's function checks of the patched sources, its testbench cases on the release 1.1 RTL and the spare check's mapping cases (the tops are left to `make signoff`) |
| `make bench` | Every run of the testbench on the RTL |
| `make model` | The Murphi models of the epoch protocol at revision B1 and release 1.0, with the must-fail copies (outside CI, about thirteen minutes) |
| `make layouts` | Both levels of both grades and of revision B from the RTL to GDS, with the partitions' views (LEF, Liberty at three corners); the grade's targets end in `-1200` (`make final-replica-1200`, `make gds-top-1200`) and revision B's in `-rev-b` (`make final-replica-rev-b`, `make gds-top-rev-b`) |
| `make signoff` | `make layouts`, the ECO (`make eco-gds`), revision B1's stages (`make b1-gds b1-views`), the sign-off command on all eight configurations (`nhu_replica`, `nhu_top`, `nhu_top-underflow_block`, `nhu_replica_1200`, `nhu_top_1200`, `nhu_replica_rev_b`, `nhu_top_rev_b`, `nhu_top_rev_b-count_clear`), the floorplan checks on the routed databases, the project checks on every top (scan shift, four-state, flat timing, SLVT share, drop maps, and for the grade and revisions B and B1 the lane input check, hold cells by class and, for revisions B and B1, the spare checks), and the release 1.1 and revision B1 cases on the RTL without them |
| `make eco-gds` | The ECO of release 1.1 on the released top, stage by stage: patched copy, synthesis, differing registers, cones, netlist, placement, route, timing, fill, GDS |
| `make b1-gds` | Revision B1 on revision B's routed top, stage by stage: patched copy, synthesis, spare connections from `eco/count_clear/mapping.tsv` and `loads.tsv`, equivalence gate, incremental route, timing of each connection, final report and GDS |
| `make place-replica`, `make place-top` | Synthesis, floorplan and placement of each level (`-1200` for the grade) |
| `make grade-checks`, `make timer-correlation` | The project's checks on the grade's top, and the comparison of the layout's timer with sign-off's path by path |
| `make rev-b-checks`, `make timer-correlation-rev-b` | The same on revision B, with both spare checks (`make spare-check-replica-rev-b`, `make spare-check-top-rev-b`) and flat timing judged against revision B's targets |
| `make rev-b1-checks`, `make timer-correlation-rev-b1` | The same on revision B1's top, with the spare check against the mapping (`make spare-check-top-rev-b1`) |
| `make spare-table-replica-rev-b`, `make spare-table-top-rev-b`, `make spare-listing` | The spare groups' tables from each level's floorplan (committed, read by the flow) and their listing in the documents |
| `make handoff` | After `make signoff`: the hand-off set of each grade and of revisions B and B1 (`build/handoff`, `build/handoff_1200`, `build/handoff_rev_b`, `build/handoff_rev_b1`): GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC by mode and corner, drop maps, manifest; each view read back and checked, and the merged partition compared with the set's own |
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
| `eco/` | Patches of release 1.1 (RTL, testbench, reference model), the ECO's frozen table and its list of added and removed cells; revision B1's patches, spare mapping and moved pins (`eco/count_clear/`) |
| `tb/`, `model/` | Testbench and reference model; Murphi models in `model/murphi/` |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | Floorplan, power grid, scan, placement and clock scripts of each level, the ECO stages, and revision B1's stages (`flow/b1/`) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `doc/` | Specification, interface, integration notes and design review |
| `runs/` | Run table (`runs.csv`), run records and layout pictures |
| `tools/` | Everything specific to the tools that run the flow |
