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

![Routed top of revision B1: the staging buffers in the west column, four partitions along the north edge, the update trunk in the south band](runs/nhu_top_rev_b1.png)

The 1.0 GHz part is revision B1, configuration `nhu_top_rev_b-count_clear`
on the partition `nhu_replica_rev_b`: revision B with an in-flight count
clear and a `REVISION` register (specification, section Revision B1). The
picture is its routed top from run `mend_1.7` (commit 07bc6ae). The four-bank derivative
(`nhu_replica_b4`, `nhu_top_b4`) splits each table into four banks on 24
macros a partition and takes 16.2% more lookups under random traffic (run
`b4_pass3`, commit f0f6fbf; specification, section Four-bank derivative).
Releases 1.0 and 1.1, the 1.2 GHz grade and revision B stay built and signed
off beside them.

Every product is built from a copy of its sources with the mends of three
faults of the released RTL, as patches in `mend/` that make applies: the lane
response outputs never show a lookup that a core reset loses, a `DRAIN_LIMIT`
written below a drain wait's count is seen at once, and one register stage
behind each reset synchronizer gives every register of both domains its reset
at a clock edge through timed paths, one edge later than before (interface
specification, sections Lookup lanes, Batches, and Clocks and resets). Run
`mend_1.7` (commit fdaf250) laid out every level of the ten configurations again from the
mended sources and gave SIGNOFF PASS for all ten (record [Mends of three RTL
faults in every product](runs/mend_1.7.rst)). Run `ports_1.8` (commit c159384)
laid out release 1.1's top and both levels of the grade again: a stage on the
routed database buffers the core scan outputs for hold in flat timing of both
levels, and the grade's partition buffers its scan inputs for its views. The
three gave SIGNOFF PASS, the project's checks pass on every top, and all five
hand-off sets are built and checked (record [Scan port mends of release 1.1's
top and the 1.2 GHz grade](runs/ports_1.8.rst)).
Release 1.1's top and revision B1's top are now full layouts of their sources.
The stages of release 1.1's ECO and of revision B1's change in the metal and
via layers, which started from the released routed databases, stay in the
tree outside `make signoff` and CI, and run at commit 68088ab. The run was
made in a working build, not from a fresh clone, so it is not a release. The
[release history](runs/release_history.rst) describes releases 1.0 to 1.6,
whose layouts do not carry the mends.

## Targets and results

Slack is setup at SS and hold at FF at 1.0 GHz with 5% OCV and 30 ps setup
and 10 ps hold uncertainty, and revision B's margins apply to every level in
both modes. Every figure below comes from run `mend_1.7` at commit
fdaf250 (seven configurations at 07bc6ae, which differs only in release 1.0's partition flow), except the rows of the second table that name run `ports_1.8` at commit c159384: the whole sign-off run of each level and the project's checks on
its top. Timing through the SRAMs, power and drop rest on typical-only SRAM
views and fixed SRAM power, so these figures are estimates.

| Target | Limit | Revision B1 | Four-bank derivative |
|---|---|---|---|
| Setup / hold, partition | +30 / +5 ps in both modes | func +82.1 / +5.7 ps, shift +7506.8 / +5.7 ps | func +57.1 / +7.0 ps, shift +7465.3 / +7.0 ps |
| Setup / hold, top | +30 / +5 ps in both modes | func +90.5 / +8.3 ps, shift +752.1 / +8.3 ps | func +79.9 / +6.3 ps, shift +729.3 / +6.3 ps |
| Setup / hold, flat | +30 / +5 ps in both modes | func +46.3 / +5.6 ps, shift +748.2 / +5.6 ps | func +47.6 / +6.7 ps, shift +721.2 / +6.7 ps |
| Clock insertion / skew, `core_clk`, flat | 600 / 100 ps at SS and FF | 444.6 / 45.6 ps at SS, 314.4 / 34.0 ps at FF | 438.6 / 98.9 ps at SS, 312.1 / 65.8 ps at FF, the SRAM clocks ahead on purpose |
| Top registers and taps against the partitions' mean, flat | within 10 ps at SS and FF | registers +4.5 ps at SS, -1.0 ps at FF; taps within 9.5 ps (`clk_core_tap_1` at SS) | registers -2.8 ps at SS, -1.2 ps at FF; taps within 6.7 ps (`clk_core_tap_1` at SS) |
| SLVT share | at most 25% of cells | partition 1.90%, top 1.48%, block 1.82% | partition 3.67%, top 1.36%, block 3.28% |
| Static drop at 1.25 times peak (the full-offer window) | 3% per rail (1.9% top, 0.5% partition at peak) | whole block 1.82% VDD, 1.98% VSS; partition 0.258%, top 1.330% at peak | whole block 1.89% VDD, 1.98% VSS; partition 0.304%, top 1.326% at peak |
| Partition utilization and shape | 54%, about 1.3 times taller than wide | 53.2% routed, spares included, in release 1.0's outline of 122.472 by 159.3 um (1.30) | 54.2% routed in 122.472 by 163.08 um (1.332), the locked die area goal |
| Channels | at most 12 um | 11.88 um | 11.88 um between partitions |
| Pins | lanes north, retire reports south, ring west | release 1.0's pins, held by the top's floorplan check | revision B's edges and order, held by both floorplan checks |
| Layers | partition M6, top M7, M8 and M9 power only | held by sign-off's routing check at both levels | held by sign-off's routing check at both levels |
| Latency | at most 12 cycles | 8 | 8, no read stage |
| Lookups per cycle | 8 for the block, without conflicts | 8.000 | 8.000 without conflicts; 6.605 under random traffic against revision B1's 5.685, +16.2% (`b4_pass3`, f0f6fbf) |
| Power at the full-offer window | none | block 312.4 mW, partition 72.5 mW | block 324.4 mW, partition 75.4 mW with its SRAM clocks gated |
| Sign-off | SIGNOFF PASS at every level | PASS for `nhu_top_rev_b-count_clear` and `nhu_replica_rev_b` | PASS for `nhu_replica_b4` and `nhu_top_b4` |

The other configurations, all SIGNOFF PASS, in the run that each row names:

| Configuration | Run | Setup / hold, func (ps) | Power (mW) | Drop at peak |
|---|---|---|---|---|
| `nhu_replica` | `mend_1.7`, fdaf250 | +76.1 / +14.5 | 72.8 | 0.258% |
| `nhu_top` | `mend_1.7`, fdaf250 | +50.0 / +12.6 | 314.5 | 1.337% |
| `nhu_top-underflow_block` | `ports_1.8`, c159384 | +72.7 / +16.2 | 314.2 | 1.337% |
| `nhu_replica_1200` | `ports_1.8`, c159384 | +21.6 / +5.6 | 86.6 | 0.308% |
| `nhu_top_1200` | `ports_1.8`, c159384 | +24.0 / +5.8 | 373.0 | 1.588% |
| `nhu_replica_rev_b` | `mend_1.7`, 07bc6ae | +82.1 / +5.7 | 72.5 | 0.258% |
| `nhu_top_rev_b` | `mend_1.7`, 07bc6ae | +93.8 / +7.1 | 312.4 | 1.330% |

Revision B1 is no longer a change in the metal and via layers of revision B:
its top is a new layout, so every mask differs from revision B's.

## Open items

- One whole `make handoff` run stopped without a message after the partition check of release 1.1's set, and `make handoff-1000` alone and `make handoff` again passed (working build at b98dae3's scripts, record *Four-bank derivative: closure*). The cause was not found. `make handoff` built and checked all five sets, the grade's included, at commit c159384 (run `ports_1.8`).
- The reference model marks a batch that a core reset abandoned as unknown again at every later core reset, so a testbench case that follows a core reset with more resets must mark such batches known once it has loaded their entries again, as revision B1's and the derivative's mend cases do (found while writing them; the model is not changed).
- Sign-off's mutant check keeps survivor 104 in the partitions of releases 1.0 and 1.1, the grade and revision B, and survivor 105 in the derivative's partition, each an always-false term of the adjacency request that the write guard proof covers, and the staging unit's known survivor (31) at every top, whose state the unit proofs show unreachable (run `mend_1.7`, fdaf250; records *Four-bank derivative: first full pass and RTL freeze* and *Mutant survivors and the tests that answer them*).
- Hold cells at revision B1's levels by class at FF (run `mend_1.7`, fdaf250): the partition's update trunk 136 cells at a median 23.9 ps and its SRAM pins 68 cells at 31.9 ps, the top's SRAM pins 275 cells at 49.3 ps, each well beyond the 5 ps margin. The derivative's top keeps 118 cells on its SRAM pins at a median 11.8 ps. Each is sized from its routed need.
- The top's spare share is 6.33%, above the 3% to 5% first expected, because the 30 um reach needs 51 groups (`release_1.4`, b7da297); the spare tables are unchanged.
- The partition's view lumps 16 to 18 fF at `scan_in[0]` and `scan_in[1]`, so a direct user of the partition must drive them as strongly as the top's BUFx6f (revision B's partition, `release_1.4`, b7da297; integration notes). It was not measured again on the mended layouts. The grade's and the derivative's partitions buffer their scan inputs, and the grade's view gives them 1.14 fF (run `ports_1.8`, c159384).
- The protocol models give a lost retire report no core reset, parity error or underflow to meet, and never write the live epoch's `INFLIGHT` register, and the testbench tests both. The testbench's first drain check case pauses traffic for a moment, and the derivative's case `check_traffic` covers the drain check under full offer. No port can tell a clear on its way from a core reset's own clear (interface specification, section In-flight count clear), so no case tries.
- A count that judges the underflow with the update's stamps added (a net delta, `tests/cases/bench_check_traffic_net_delta.patch`) passes every run of the testbench but the derivative's case `check_traffic`, the review run's false retire sweep of revision B1's locked testbench included, because the sweep asks only for one change from underflow to cancel over its offsets (record *Four-bank derivative: drain check under full offer and the access window*).
- An unclocked derivative SRAM holds its last word, so a readback captured a cycle late is caught only under traffic (design review, row G4).
- The release 1.1 function, which every later part keeps, cannot undo the harm of a single false retire, which is done before the underflow is seen (interface specification, section Retire underflow block).
- At the 1.2 GHz grade's top, 212 hold cells on the SRAM pins keep a median 32.2 ps of hold at FF, and its flat hold is +4.9 ps at FF and its flat setup +16.6 ps at SS, within the grade's own limits but below revision B's margins of 5 and 30 ps, which the grade does not take (`grade-checks`, run `ports_1.8`, c159384).
- On release 1.1's top, the flow's final SPEF, which the project's flat timing check reads, gives the core scan outputs 10.5 to 12.4 ps more hold at FF than the extraction by `scripts/extract_spef.tcl`, which the scan output stage reads; on the grade's top the two differ by 1.1 ps at `scan_out[0]`. The stage therefore mends against the stricter figure. The cause of the difference was not found (run `ports_1.8`, c159384).
- The grade top's clock tap `clk_core_tap_0` runs 11.2 ps before the partitions' mean at SS (run `ports_1.8`, c159384); the grade has no tap target.
- The grade's hand-off SDC reads the top's least output setup at SS at -2.7 ps and its least output hold at FF at +5.9 ps, because numeric port delays carry no common clock path credit: its outputs read 1.9 to 45.2 ps below sign-off's, within that credit, and the read-back passes (`make handoff-1200`, run `ports_1.8`, c159384).
- SRAM views are typical only, DRC runs on sampled windows and the kit has no antenna rules. The listing of SRAM paths at the kit's TT-to-SS factor of 1.42 was not made again on the mended layouts; flat timing of the derivative at that factor keeps +131.8 ps of setup at SS (`b4-checks`, run `mend_1.7`, fdaf250).
- Cell counts stay below the plan's estimates, and no logic was added to reach a size: the derivative's partition has 10,203 logic cells and its top 6,022 at sign-off (run `mend_1.7`, fdaf250), against about 22,000 and 15,000 in the plan.
- The specification's run time of `make signoff` (about 170 minutes) was measured when it ran the ECO stages instead of two full top flows; it was not measured again.

## Build and test

| Command | What it does |
|---|---|
| `make ci` | The checks of every landing: sign-off's function checks of the mended sources, each partition's flow through placement with its floorplan, constraint, spare and equivalence checks, the early sign-off run of every level of the ten configurations (partitions on their placed DEF, tops on their synthesized netlists), the unit benches, the grade's testbench at 833 ps, the cases of release 1.1 and revision B1 on the RTL before each change, and the mend cases of every product on its RTL without the mends |
| `make bench` | Every run of the testbench on the released RTL; each product's mended testbench runs with `tb/run_bench.sh` in its copy under `build/mend` |
| `make model` | The Murphi models of the epoch protocol with their must-fail copies, outside CI (about thirteen minutes) |
| `make signoff` | Every level from its mended sources to GDS, the sign-off command on all ten configurations, the project's checks on every top, and the hand-off's bad inputs on the sets of revision B1 and the four-bank derivative |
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
| `rtl/` | SystemVerilog of both levels, one module per file, as released in 1.0, without the mends |
| `tb/`, `model/` | Testbench and reference model, and the Murphi models in `model/murphi/` |
| `eco/` | Patches of release 1.1 (`eco/underflow_block/`) and of revision B1 (`eco/count_clear/`), with the tables of the earlier ECO and metal change that run at commit 68088ab |
| `mend/` | Patches that mend three RTL faults in a copy of every product's sources, and the make rules that apply them |
| `derivative/` | Patches of the four-bank derivative (`derivative/b4/`) |
| `constraints/`, `designs/` | SDC of each level by mode (`func`, `shift`), and each level's source list for sign-off |
| `flow/` | Floorplan, power grid, scan, placement, clock and repair scripts of each level, and the stages of release 1.1's ECO (`flow/eco/`) and revision B1's metal change (`flow/b1/`), which run at commit 68088ab |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations, the specification's limits and open items |
| `doc/` | Specification, interface specification, integration notes and design review |
| `tests/cases/` | Bad inputs that the checks must fail on |
| `runs/` | Run table (`runs.csv`), run records, the release history and pictures |
| `tools/` | Everything specific to the tools that run the flow |
