1.2 GHz grade
=============

The grade implements release 1.1 again with ``core_clk`` at 833 ps, on the
frozen outline, pins and grid (specification, section 1.2 GHz grade). It was
built from the same sources with the grade's constraints and layout
settings (``make layouts``, targets ending in ``-1200``). Slack is in ps,
setup at SS and hold at FF, and figures through an SRAM are estimates,
because the SRAM views are typical only.

Trial
-----

Run ``speed_1200_trial`` took both levels through the released scripts
unchanged, with only the grade's constraints: 833 ps, the top's port budgets
as locked and a first derivation of the partition's budgets (lane ports
470 ps, lane input hold -40 ps). Synthesis estimated both levels met, by
1 ps and 0 ps, with the worst ideal-clock paths at -23.4 ps in the partition
(lane data into the response assembly) and -81.5 ps at the top (the
tracker's count loop). Placement repair met the ideal clocks by +28.7 ps in
the partition and +47.7 ps at the top. The trial then went on to a routed
layout of both levels, so that every class of path could be timed flat
with its clock tree. Its global route removed 968 of the top's lane hold
buffers to win setup, so the lane hold chains were gone by accident.

The plan expected about -83, -75 and -93 ps. The trial's routed layouts
missed by far less, because the repair at 833 ps reworked the paths that the
released layout had left with margin:

==============  =================  ===============  =============
Class           Release 1.0,       Trial, 833 ps    Grade, 833 ps
                1000 ps (flat)     (flat)           (flat)
==============  =================  ===============  =============
Lane valid to   +73.9 / +127.4     +53.4 / +63.7    +29.3 / +68.9
clock gates
Lane inputs     +73.9 / +54.6      +42.4 / +35.5    +15.9 / +38.7
Lane outputs    +198.0 / +61.0     +113.7 / +44.5   +1.5 / +94.2
Update trunk    +169.2 / +23.0     +87.9 / +37.9    +93.3 / +41.8
Stamps          +131.5 / +58.2     +54.9 / +68.2    +90.3 / +50.9
Tracker count   +82.1 / +24.8      +61.7 / +26.8    +22.2 / +18.8
Retire ports    +171.0 / +41.6     -6.0 / +31.2     +54.1 / +20.1
SRAM reads      +312.6 / +183.5    +184.2 / +185.9  +255.9 / +149.3
SRAM writes     +126.0 / +12.9     +94.0 / +5.7     +129.7 / +11.1
Scan hops       +193.2 / +14.3     +35.2 / +17.0    +73.2 / +13.1
Ring to core    +755.2 / none      +582.9 / none    +623.7 / none
==============  =================  ===============  =============

Each entry is setup at SS and hold at FF of the worst path of the class, in
the functional mode, from ``make flat-timing`` (its path class table). The
trial failed flat timing only on the retire ports (-6.0 ps, TNS -19.1 ps),
and sign-off of the levels alone passed (partition +22.9 and +3.3 ps, top
+6.3 and +3.0 ps). The trial was 82% RVT in the partition and 89% at the
top.

Closure by class
----------------

Lane valid into the clock gates. The partition's lane inputs take 470 ps
outside at 833 ps (400 ps beyond the block, the top's port buffer and wire,
and the top's registers running after the partitions'), and its LVT cones
meet that with +14.8 ps in the partition's sign-off. The lane valid nets
inside the partition are kept free of hold cells ahead of the split into the
clock-gate enables and the registers (run ``speed_1200_valid_kept``), so the
hold delay that the input registers need stays off the enables.

Lane hold at the top (finding G1). The top adds no hold chain, keeps each
lane input's port buffer and its net to the partition pin as placed, and
the partition takes lane hold with a budget of -30 ps. In the first grade
runs the placement's sizing turned lane port buffers into delay cells, which
the lane input check showed; port buffers are now restored to buffers after
placement. The check ``lane-inputs`` finds no cell but the port buffer on
any of the 208 lane inputs, and fails on the release 1.0 top (870 cells).

Update trunk, stamps and tracker count loop. No change was needed. LVT
closes the count loop at +22.2 ps flat, so the loop keeps its stamp and
retire totals apart as built (finding G4), and no RTL patch was written.

Retire ports. The trial's -6.0 ps came from hold cells that the top's repair
had put on the retire inputs and from the top's registers running before
the partitions' in flat timing. The top's registers now aim 30 ps after the
partitions' view at SS (``TOP_BALANCE_LATE_PS``), which in flat timing puts
them about 19 ps after the partitions' mean at SS and 23 ps before it at FF
(run ``speed_1200_balance``). The last repair on the routed database then
made delay cells one size smaller where a path missed setup and hold at FF
kept 8 ps: 11 cells on the retire inputs took the top's own setup from
-1.4 ps to +5.2 ps as that repair timed it (run ``speed_1200_trade``).

Lane outputs. Flat timing counts the lane outputs from the mean clock
arrival of every register, which at SS runs before the top's own registers,
so flat timing reads them about 45 ps worse than the top's own timing does.
The top's hold repair had padded them with delay cells for its own, earlier
reference at FF (flat hold +94 ps). The last repair also makes those cells
smaller on output paths that the top times within 60 ps of setup, where hold
at FF keeps 8 ps: 344 cells, which took the lane outputs in flat timing from
-9.3 ps to +1.5 ps (run ``speed_1200``).

Pins. The first grade layouts had release 1.0's outline, pin names, layers
and edges, but the placer orders the pins inside each group's stretch of the
partition's edge from the cells that they drive, so 205 partition pins and
with them 376 top pins stood up to 5.2 um from release 1.0's (the hand-off's
abstract check). The grade's partition now places every signal pin at its
position in release 1.0's routed partition, from a table that ``make
frozen-pins`` generates (``flow/nhu_replica/frozen_pins.tsv``), and the
pins of both levels equal release 1.0's in position, layer and shape (run
``speed_1200_pins``). With the new pins the global route's hold repair
stopped at its buffer limit with ``retire_valid[6]`` at -12.2 ps, which the
last repair now mends with one delay cell at the endpoint.

Scan hops and utilization (finding G7). LVT flops on the scan hops need
several thousand picoseconds of hold delay in all. With buffers for hold the
LVT partition came to 4,575 hold cells and 54.96% of its outline, over the
floorplan check's bar (run ``speed_1200_lvt``). The kit's delay cells
``HB1xp67`` to ``HB4xp67`` give about 1.7 times the delay per area of
``BUFx2`` at FF; with them the partition came to 53.91% (run
``speed_1200_delay_cells``), and the finished grade to 54.08%.

SRAM paths (finding G5). No SRAM path comes within 10 ps. Flat timing lists
them again with the kit's TT-to-SS factor of 1.42 on the SRAM arcs in place
of the view's 1.10 at SS, and its FF counterpart of 0.70 in place of 0.90:

======  ============  ==========  ========  ==========  ========
Corner  SRAM derate   Setup from  Setup to  Hold from   Hold to
======  ============  ==========  ========  ==========  ========
SS      view's 1.10   +255.9      +129.7    +158.8      +50.4
SS      kit's 1.42    +186.1      +129.7    +158.8      +50.4
FF      view's 0.90   +377.4      +418.7    +149.3      +11.1
FF      kit's 0.70    +377.4      +418.7    +106.6      +11.1
======  ============  ==========  ========  ==========  ========

No SRAM path fails at the kit's factor, so none is named as a risk. The
worst setup into an SRAM does not move with the factor, because the arcs
scaled are the SRAM's own. The flat session reads the top's SDC, which
derates only the staging buffers' ``fakeram_256x128``, so the partitions'
``fakeram_256x64`` arcs get the plain 5% derate in flat timing; the figures
through them are about 11 ps optimistic at SS in the view's column.

Flow timing. The timer correlation (run record *Timer correlation*) showed
that the layout's sessions read port paths against one reference register
for both corners, while sign-off takes the register nearest each corner's
mean. On the grade's top that register sat 40 to 50 ps after the FF mean,
and the flow put delay cells on lane outputs that sign-off passed by over
130 ps. The last repair on the routed database reads the open extractor's
parasitics and takes each output's reference per corner. Reading the port
delays that way already after the clock tree (run ``speed_1200_cts_timing``)
halved the top's hold cells, but moved the top's lane input setup to
-7.7 ps in sign-off, and was not kept.

Runs
----

==========================  ===================================================  ==============================================
Run                         Change                                               Result
==========================  ===================================================  ==============================================
``speed_1200_trial``        released scripts, grade constraints                  flat -6.0 / +5.7 (retire ports)
``speed_1200_lvt``          LVT and SLVT only, lane input hold -20 ps            partition 54.96%, floorplan check fails
``speed_1200_delay_cells``  delay cells for hold repair                          partition 53.91%, partition +44.7 / +10.8 (flow)
``speed_1200_top_lvt``      top in LVT, no lane hold chains, delay cells         flat +28.9 / +8.4; lane port buffers sized
                                                                                 into delay cells, top floorplan check fails
``speed_1200_balance``      lane input hold -40 ps, lane buffers kept, top       flat +20.6 / +7.6, top +14.0 / +7.4; partition
                            aimed 30 ps late                                     slew over 320 ps on three pins
``speed_1200_slew``         slew margin 20% in every repair                      partition hold -18.3 (flow); dropped
``speed_1200_valid_kept``   lane valid nets free of hold cells ahead of the      partition hold -24.6 (flow) at -40 ps; with
                            split                                                -30 ps +14.0 / +9.1 (flow), 54.14%
``speed_1200_route_eco``    last repair on the routed database (slew, setup,     top: 1,371 delay cells on lane outputs from its
                            hold)                                                hold repair, flat -84.4; hold repair dropped
``speed_1200_route_setup``  the last repair with slew and setup only             partition +11.6 / +9.3 with its slew met; top
                                                                                 -2.2 on two retire inputs
``speed_1200_hold15``       top hold margin 15 ps                                flat -21.6 (lane outputs); dropped
``speed_1200_cts_timing``   port delays per corner after the tree                top -7.7 (lane inputs); dropped
``speed_1200_outputs``      partition lane outputs 500 ps                        top -10.0, flat -18.6; dropped
``speed_1200_trade``        the last repair also trades delay cells for setup    partition +11.6 / +9.3, top +4.4 / +6.4, flat
                                                                                 +14.1 / +11.8, but pins moved from release 1.0's
``speed_1200_pins``         partition pins frozen at release 1.0's positions     pins equal release 1.0's; top hold -12.2 on
                                                                                 ``retire_valid[6]``; the router's own hold
                                                                                 repair in the last stage added cells on lane
                                                                                 inputs (lane input check failed); dropped for
                                                                                 one delay cell at each missing endpoint
``speed_1200``              the last repair mends hold at endpoints and trades   partition +14.8 / +9.4, top +2.9 / +5.2, flat
                            delay cells on output paths up to 60 ps              +1.5 / +11.1: every target met
==========================  ===================================================  ==============================================

Slack of the levels is sign-off's (``--only slack,electrical``) unless
marked as the flow's. The balance, hold margin and lane output runs show how
closely the top's own timing and flat timing are coupled through the
reference of the port budgets: a change that wins one of them by 10 to 20 ps
gives it back in the other.

Sign-off
--------

The whole sign-off runs of the grade's layouts of run ``speed_1200``
(``replica_1200_full`` and ``top_1200_full``, with ``--record``) both
passed, the top's in 23 minutes::

    SIGNOFF PASS nhu_replica_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nhu_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make grade-checks`` passed on the same layouts: both floorplan checks on
the routed databases, scan shift through the 8 partition and 9 top chains
traced in the grade top's own database, the four-state run, flat timing in
both modes at SS and FF, the SLVT share, the drop maps and the lane input
check.

========================================  ==============================  ==============================
Figure                                    Release 1.1, 1.0 GHz            Grade, 1.2 GHz
========================================  ==============================  ==============================
Partition setup / hold (sign-off)         +83.6 / +2.8                    +14.8 / +9.4
Top setup / hold (sign-off)               +91.7 / +8.5 (ECO's top)        +2.9 / +5.2
Flat setup / hold                         +74.5 / +12.9                   +1.5 / +11.1
Insertion / skew at SS (flat)             451 / 51                        465 / 60
Insertion / skew at FF (flat)             326 / 73                        319 / 61
Cells, partition (routed)                 13,006                          14,446
Cells, top's own (routed)                 15,117 (ECO's top)              15,987
Hold cells, partition / top               2,326 / 4,038                   3,384 / 6,136
Cell area, partition / top (um2)          2,038.9 / 1,846.7               2,054.7 / 1,834.8
Partition utilization                     54.00%                          54.08%
Vt, partition                             96.3% RVT, 1.8% SLVT            97.7% LVT, 2.3% SLVT
Vt, top's own cells                       89.4% RVT, 4.3% SLVT            91.8% LVT, 8.2% SLVT
SLVT share of the block                   2.34%                           3.57%
Power, partition (workload)               70.2 mW, leakage 1.11 mW        84.0 mW, leakage 1.23 mW
Power, block (workload)                   303.5 mW                        363.0 mW
Energy of the workload run, block         3,752.6 nJ in 12,363 ns         4,307.9 nJ in 11,867 ns
Drop at peak, top / partition (sign-off)  1.29% / 0.26%                   1.54% / 0.31%
Drop at 1.25 times peak, whole block      1.77% VDD, 1.93% VSS            2.12% VDD, 2.31% VSS
Mutants, top / partition                  29 and 20 / 30 and 19           29 and 20 / 30 and 19
Coverage, top                             99.5% lines, 99.3% branches     99.5% lines, 99.3% branches
Throughput / latency (workload)           8 lookups a cycle / 8 cycles    8 lookups a cycle / 8 cycles
========================================  ==============================  ==============================

Slack, insertion and skew are in ps. Power is sign-off's, from the
workload run at each grade's period, with the SRAMs at the specification's
power (4.8 and 8.4 mW for the grade), so power and drop are estimates. The
block draws 20% more at 1.2 GHz, close to the clock ratio, because the
SRAMs' fixed power is most of it. The partition's leakage rose by 0.12 mW
with LVT. The drop came where the plan expected it (about 2.3% of 3% for the
whole block, 1.55% of 1.9% for the top and 0.31% of 0.5% for the
partition). The grade's power at 1.0 GHz was not run.

What was not run or stays weak
------------------------------

- Margins are thin: +1.5 ps of setup in flat timing (the lane outputs),
  +2.9 ps of setup and +5.2 ps of hold at the top, and +9.4 ps of hold in
  the partition at FF. Small changes to
  the top's clock balance moved the top's own and the flat figures by 10 to
  20 ps in opposite directions (the runs above).
- The top's registers are balanced by a fixed 30 ps after the partition's
  view at SS. In flat timing they run 19 ps after the partitions' mean at
  SS and 23 ps before it at FF, because the top's delay buffers and the
  trunk scale differently between the corners.
- The flow's hold repair after the clock tree and at global route still
  judges port paths against one reference register for both corners. Run
  ``speed_1200_cts_timing``, which read them per corner after the tree,
  needed 2,516 fewer hold cells at the top but lost the top's lane input
  setup, so the grade carries those cells.
- Flat timing derates the partitions' SRAMs by the plain 5% (see SRAM
  paths above).
- The grade's power at 1.0 GHz, and timing at TT beyond sign-off's own
  corner check, were not run. DRC runs on sampled windows, and the kit has
  no antenna rules.
