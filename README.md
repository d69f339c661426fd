# Tamarisk-NHU

Tamarisk-NHU is the epoch-versioned next-hop update engine of a switch ASIC.
It serves four ingress pipelines with two lookup lanes each, and software
replaces next-hop entries in batches while lookups run at full rate. Every
adjacency and encapsulation entry has two version slots in separate SRAMs, so
a batch writes only the slot that no live packet reads, and a drain tracker
counts the lookups in flight per epoch before a slot is rewritten. The block
`nhu_top` holds four copies of the hardened partition `nhu_replica` (one
table replica, eight SRAMs) and two staging SRAMs, in ASAP7 at 1.0 GHz and as
a 1.2 GHz grade with the same function, outline and pins.

![Routed top of revision B: the staging buffers in the west column, four partitions along the north edge, the update trunk in the south band](runs/nhu_top_rev_b.png)

The 1.0 GHz part is revision B1 (release 1.5), configuration
`nhu_top_rev_b-count_clear` on the partition `nhu_replica_rev_b`: revision
B's routed top with an in-flight count clear and a `REVISION` register made
from its spare cells in the metal and via layers alone (specification, section
Revision B1). The picture is revision B's top from run `rev_b_1.4` (commit
a4b67a7). Release 1.6 adds the four-bank derivative of revision B1
(`nhu_replica_b4`, `nhu_top_b4`), which splits each table into four banks on
24 macros a partition and takes 16.2% more lookups under random traffic (run
`b4_pass3`, commit f0f6fbf; specification, section Four-bank derivative), and times power over the
workload's full-offer window in every configuration.

Release 1.6 was made by run `release_1.6`, from a fresh clone of commit
a409aab with empty build and home folders: `make signoff` in the sign-off
command's release mode gave SIGNOFF PASS for nine of the ten configurations,
the project's checks passed on every top, and `make handoff` built all five
hand-off sets (record [Release 1.6: the four-bank derivative](runs/release_1.6.rst)).
Release 1.0's top (`nhu_top`) is not signed off at the window: its VSS drop is
1.901% against the top's 1.9% (run `release_1.6`, commit a409aab), and it is
kept as released and listed in `signoff/pending`. Release 1.1, the grade, revision B and revision B1 pass,
with routed DEF files byte-equal to release 1.5's. The
[release history](runs/release_history.rst) describes releases 1.0 to 1.6.

## Targets and results

Slack is setup at SS and hold at FF at 1.0 GHz with 5% OCV and 30 ps setup
and 10 ps hold uncertainty, and revision B's margins apply to every level in
both modes. Run `b1_1.5` timed the routed top (sha256 7893ab264b1d) that the
release runs built again byte for byte. The derivative's column comes from the
release run and its project checks, on the layouts of run `b4_close4` (commit
d466e02), which the release run built again byte for byte. Timing through the SRAMs, power and
drop rest on typical-only SRAM views and fixed SRAM power, so these figures
are estimates.

| Target | Limit | Revision B1 | Four-bank derivative (`release_1.6`, a409aab) |
|---|---|---|---|
| Setup / hold, partition | +30 / +5 ps in both modes | +46.4 / +5.7 ps (`release_1.4`, b7da297), not split by mode in the records | func +76.1 / +6.7 ps, shift +7534.1 / +6.7 ps |
| Setup / hold, top | +30 / +5 ps in both modes | func +89.7 / +8.0 ps (`release_1.5`, ec664a7); shift +735.6 / +8.0 ps (`b1_1.5`, 53fd6df) | func +92.9 / +6.6 ps, shift +735.2 / +6.6 ps |
| Setup / hold, flat | +30 / +5 ps in both modes | func +46.2 / +6.8 ps, shift +729.6 / +6.8 ps (`b1_1.5`, 53fd6df) | func +59.9 / +7.6 ps, shift +732.6 / +7.6 ps |
| Clock insertion / skew, `core_clk`, flat | 600 / 100 ps at SS and FF | 473.3 / 55.4 ps at SS, 336.6 / 41.4 ps at FF (`b1_1.5`, 53fd6df) | 432.6 / 86.4 ps at SS, 309.7 / 67.3 ps at FF, the SRAM clocks ahead on purpose |
| Top registers and taps against the partitions' mean, flat | within 10 ps at SS and FF | registers +0.8 ps at SS, -4.3 ps at FF; `clk_core_tap_2` -9.6 ps at FF (`b1_1.5`, 53fd6df) | registers -6.7 ps at SS, -7.2 ps at FF; taps within 8.0 ps |
| SLVT share | at most 25% of cells | top 1.58% (`b1_1.5`, 53fd6df); partition 1.73%, block 1.70% (`release_1.4`, b7da297) | top 1.41%, partition 2.72%, block 2.49% |
| Static drop at 1.25 times peak (the full-offer window) | 3% per rail (1.9% top, 0.5% partition at peak) | whole block 1.82% VDD, 1.98% VSS; partition 0.258%, top 1.330% at peak (`window_1.6`, configurations of 3f9a1f6) | whole block 1.77% VDD, 2.02% VSS; partition 0.297%, top 1.322% at peak |
| Partition utilization and shape | 54%, about 1.3 times taller than wide | 53.29% routed, spares included (`release_1.4`, b7da297), in release 1.0's outline of 122.472 by 159.3 um (1.30) | 54.03% routed in 122.472 by 163.08 um (1.332), the locked die area goal |
| Channels | at most 12 um | 11.88 um (`release_1.5`, ec664a7) | 11.88 um between partitions |
| Pins | lanes north, retire reports south, ring west | release 1.0's pins in both abstracts (`release_1.4`, b7da297), kept by the frozen check (`release_1.5`, ec664a7) | revision B's edges and order, held by both floorplan checks and the hand-off's pin check |
| Layers | partition M6, top M7, M8 and M9 power only | held by sign-off's routing check (`release_1.5`, ec664a7); masks changed from revision B are V1 to V6 and M2 to M7 (`release_1.6`, a409aab) | held by sign-off's routing check at both levels |
| Latency | at most 12 cycles | 8 (`release_1.5`, ec664a7) | 8, no read stage |
| Lookups per cycle | 8 for the block, without conflicts | 8.000 (`release_1.5`, ec664a7) | 8.000 without conflicts; 6.605 under random traffic against revision B1's 5.685, +16.2% (`b4_pass3`, f0f6fbf) |
| Power at the full-offer window | none | block 312.4 mW, partition 72.5 mW (`window_1.6`, configurations of 3f9a1f6) | block 323.5 mW, partition 75.2 mW with its SRAM clocks gated |
| Change in metal and via layers | 0 cells added, removed, moved or resized, at most 85 nets rerouted | none added, removed, moved or resized, 75 nets rerouted (`release_1.5`, ec664a7) | not a metal change |
| Sign-off | SIGNOFF PASS at every level | PASS in release mode for `nhu_top_rev_b-count_clear` and `nhu_replica_rev_b` (`release_1.6`, a409aab) | PASS in release mode for `nhu_replica_b4` and `nhu_top_b4` |

## Open items

- Release 1.0's top (`nhu_top`) misses the top's 1.9% VSS drop by 0.001% at the full-offer window's power (1.901% at 314.2 mW at `hold8319`, runs `window_1.6` on the configurations of 3f9a1f6 and `release_1.6` at a409aab), so it fails sign-off in release mode on its drop alone. It stays released as it was, and the miss is the row of `signoff/pending`. Release 1.1's top (1.861% VSS) and revision B1's top (1.330%) pass at the window.
- One whole `make handoff` run stopped without a message after the partition check of release 1.1's set, and `make handoff-1000` alone and `make handoff` again passed (working build at b98dae3's scripts, record *Four-bank derivative: closure*). The cause was not found. The release run's `make handoff` passed at the first attempt.
- Three faults of the released RTL stand in every part and are not yet mended: at the third `core_clk` edge after `core_rst_n` falls, `lane_rsp_desc`, `lane_rsp_epoch` and `lane_rsp_tag` can hold a lost lookup's data while `lane_rsp_valid` is low, because the partition's response stage still loads at the second edge; a `DRAIN_LIMIT` lowered below a drain wait's count is not seen until the 16-bit count wraps, because the sequencer compares for equality; and the ring reset's synchronizer output reaches the ring node's registers asynchronously at its assertion, untimed, and `partition_reset_n` samples the core synchronizer's asynchronously cleared output.
- Sign-off's mutant check keeps survivor 105 in the derivative's partition, an always-false term of the adjacency request that the write guard proof covers (`b4_close4`, d466e02; record *Four-bank derivative: first full pass and RTL freeze*).
- The layout's timer correlates with sign-off within 2.5 ps on every judged path of the derivative but misses the 5 ps endpoint tolerance at one partition endpoint, `gen_lane[0].u_lane.credits_used[2]` hold at FF from `lane_req_valid[0]` (46.1 ps in the layout's timer, 38.7 ps in sign-off), so `make timer-correlation-b4` fails (`b4_close4`, d466e02) and is a row of `signoff/pending`. The cause is six RVT XOR2 and XNOR2 cells whose FF library has arcs that their SS library lacks: with both corners in one session, as the flow and the check load them, the layout tool times them at FF about 7 ps slower than sign-off does (7.16 ps on the failing path, on the layouts of `release_1.6`, a409aab; record *Release 1.6: the four-bank derivative*, section Timer correlation of the derivative). The flow's hold repair at FF is optimistic through those cells in every part that uses RVT cells, and sign-off's hold holds on every released layout. The top's SRAM-pin hold cells of the derivative are still one a pin (212 cells at a median 13.8 ps, `release_1.6`, a409aab), each sized from its routed need.
- Three hold cell classes of revision B's levels keep more than 15 ps beyond the 5 ps margin at sign-off: the partition's update trunk (260 cells, median 20.9 ps beyond), the partition's SRAM pins (16 cells, 36.2 ps) and the top's SRAM pins (108 cells, 16.8 ps) (`release_1.4`, b7da297). The trim of run `rev_b_trim` failed.
- The top's spare share is 6.33%, above the 3% to 5% first expected, because the 30 um reach needs 51 groups (`release_1.4`, b7da297).
- The partition's view lumps 16 to 18 fF at `scan_in[0]` and `scan_in[1]`, so a direct user of the partition must drive them as strongly as the top's BUFx6f (revision B's partition, `release_1.4`, b7da297; integration notes).
- The protocol models give a lost retire report no core reset, parity error or underflow to meet, and never write the live epoch's `INFLIGHT` register, and the testbench tests both. The testbench's first drain check case pauses traffic for a moment, and the derivative's case `check_traffic` covers the drain check under full offer. No port can tell a clear on its way from a core reset's own clear (interface specification, section In-flight count clear), so no case tries.
- A count that judges the underflow with the update's stamps added (a net delta, `tests/cases/bench_check_traffic_net_delta.patch`) passes every run of the testbench but the derivative's case `check_traffic`, the review run's false retire sweep of revision B1's locked testbench included, because the sweep asks only for one change from underflow to cancel over its offsets (record *Four-bank derivative: drain check under full offer and the access window*).
- An unclocked derivative SRAM holds its last word, so a readback captured a cycle late is caught only under traffic (design review, row G4).
- Sign-off's mutant check keeps the staging unit's known survivor, whose state the unit proofs show unreachable (record *Mutant survivors and the tests that answer them*).
- The release 1.1 function, which every later part keeps, cannot undo the harm of a single false retire, which is done before the underflow is seen (interface specification, section Retire underflow block).
- At the 1.2 GHz grade's top, 268 hold cells on the staging SRAMs' write data keep 35 to 44 ps of hold at sign-off, because they were placed at the clock tree stage while the ring interface's clock gate stood 16 ps from its target (`release_1.3`, 8f48773).
- The grade top's two small clock taps run 10 to 12 ps before the partitions at FF, although their mean is within 4 ps (`release_1.3`, 8f48773).
- The grade's hand-off SDC at FF reads `scan_out[0]` at -0.5 ps of hold against +5.5 ps at sign-off, because numeric port delays carry no common clock path credit (`release_1.3`, hand-off at eb7c6cc).
- SRAM views are typical only, DRC runs on sampled windows and the kit has no antenna rules. At the kit's TT-to-SS factor of 1.42 on the SRAM arcs, revision B's SRAM paths keep +260.2 ps of setup from the SRAMs and +173.2 ps into them (`release_1.4`, b7da297). The listing at that factor was not made again on the grade's release 1.3 layouts. The derivative's SRAM paths keep +164.6 ps of setup from the SRAMs and +122.1 ps into them at that factor (`b4_close4`, d466e02).
- Cell counts stay below the plan's estimates, and no logic was added to reach a size: the derivative's partition has 10,191 logic cells and its top 6,036 at sign-off (`b4_close4`, d466e02), against about 22,000 and 15,000 in the plan.

## Build and test

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing: sign-off's function checks (revision B1's patched sources included), each partition's flow through placement with its floorplan, constraint, spare and equivalence checks, the early sign-off run of every level of the ten configurations (partitions on their placed DEF, tops on their synthesized netlists), the unit benches, the grade's testbench at 833 ps, and the cases of release 1.1 and revision B1 on the RTL before each change |
| `make bench` | Every run of the testbench on the RTL |
| `make model` | The Murphi models of the epoch protocol with their must-fail copies, outside CI (about thirteen minutes) |
| `make signoff` | Every level from the sources to GDS, the ECO and revision B1's stages included, the sign-off command on all ten configurations, the project's checks on every top, and the hand-off's bad inputs on the sets of revision B1 and the four-bank derivative |
| `make handoff` | After `make signoff`, one hand-off set per part in `build/handoff`, `build/handoff_1200`, `build/handoff_rev_b`, `build/handoff_rev_b1` and `build/handoff_b4` (integration notes, section Hand-off set) |

The test command is `make ci`. `build/` holds every result and is never
committed.

## Tools

The project needs the installed `signoff` command, whose SIGNOFF PASS at
every level is its sign-off. [tools/README.rst](tools/README.rst) names the
synthesis, layout, simulation and equivalence tools with their versions and
the make target of each step. OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, KLayout, Verilator, SymbiYosys, Python 3 and Rumur (for
`make model`) are used as installed.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, as released in 1.0 |
| `tb/`, `model/` | Testbench and reference model, and the Murphi models in `model/murphi/` |
| `eco/` | Patches of release 1.1 (`eco/underflow_block/`) and of revision B1 with its spare mapping and moved pins (`eco/count_clear/`) |
| `derivative/` | Patches of the four-bank derivative (`derivative/b4/`) |
| `constraints/`, `designs/` | SDC of each level by mode (`func`, `shift`), and each level's source list for sign-off |
| `flow/` | Floorplan, power grid, scan, placement, clock and repair scripts of each level, the ECO stages (`flow/eco/`) and revision B1's stages (`flow/b1/`) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, the specification's limits and open items |
| `doc/` | Specification, interface specification, integration notes and design review |
| `tests/cases/` | Bad inputs that the checks must fail on |
| `runs/` | Run table (`runs.csv`), run records, the release history and pictures |
| `tools/` | Everything specific to the tools that run the flow |
