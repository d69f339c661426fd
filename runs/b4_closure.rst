Four-bank derivative: closure
=============================

Closure took the derivative's frozen RTL and outline (commit f0f6fbf) from
its first full pass, run ``b4_pass3``, to the layouts that release 1.6 is to
sign off. Power is now timed over the workload run's full-offer window, the
hold cells were fixed by class at their causes, and the partition's hold
margin was raised. Slack is in ps, setup at SS and hold at FF, with 5% OCV
(10% on the SRAM arcs), 30 ps of setup and 10 ps of hold uncertainty. The
layouts and sign-off runs of the results table come from commit d466e02
(run ``b4_close4``): the flow in ``build/replica_b4`` and ``build/top_b4``,
sign-off in ``build/signoff/replica_b4_full`` and
``build/signoff/top_b4_full``, both with ``--record``. ``make b4-checks`` ran
on the same layouts with the testbench of commit 8ae1512. Every trial is a
row of ``runs/runs.csv``, the dropped ones too.

Results
-------

================================================  ==========================  ==========================
Figure                                            ``b4_pass3``                ``b4_close4``
================================================  ==========================  ==========================
Partition sign-off, func                          +87.3 / +5.1                +76.1 / +6.7
Partition sign-off, shift                         +7531.0 / +5.2              +7534.1 / +6.7
Top sign-off, func                                +91.9 / +6.8                +92.9 / +6.6
Top sign-off, shift                               +734.0 / +6.8               +735.2 / +6.6
Flat, func                                        +66.0 / +6.4                +59.9 / +7.6
Flat, shift                                       +732.4 / +6.4               +732.6 / +7.6
``core_clk`` insertion / skew, SS                 432.8 / 45.0                432.6 / 86.4
``core_clk`` insertion / skew, FF                 311.0 / 35.6                309.7 / 67.3
Top registers against the partitions, SS / FF     -0.5 / -0.6                 -6.7 / -7.2
Taps against the partitions, worst                within 4.0                  -8.0 (SS), -7.9 (FF)
Partition power                                   58.8 mW, whole run          75.2 mW, window
Block power                                       257.3 mW, whole run         323.5 mW, window
Partition drop at that power                      0.173%                      0.297%
Top drop at that power                            1.03%                       1.32%
Whole drop at 1.25 times that power, VDD / VSS    1.51% / 1.51%               1.77% / 2.02%
Partition utilization                             54.15%                      54.03%
Hold cells, partition / top                       526 / 284                   186 / 262
SLVT, partition / top / block                     2.60% / 1.37% / 2.39%       2.72% / 1.41% / 2.49%
================================================  ==========================  ==========================

Both levels give SIGNOFF PASS outside release mode, and ``make b4-checks``
passes: both floorplan checks with the frozen outline, equivalence of the
routed partition, scan shift through all 8 partition chains and 9 top
chains, four-state, flat timing, the SLVT share, the drop maps, the lane
input check, hold cells by class and both spare checks. The skew doubled
because the SRAM clocks now run ahead of the registers on purpose (below).
At the kit's TT-to-SS factor of 1.42 on the SRAM arcs, the SRAM paths keep
+164.6 ps of setup from the SRAMs and +122.1 ps into them, and none fails.

Power at the full-offer window
------------------------------

The whole workload run of 22,369 ns holds power-up, table loads and the drain
with the lanes idle, and its full-offer window (all eight lanes offering
while two batches broadcast) is 6,499 cycles, from 14,400 to 20,899 ns.
Every sign-off configuration now names the window's figures in ``[power]``
(``from_ns``, ``to_ns``), and sign-off reports ``workload_ns`` as 6,499. With
the SRAM clocks gated, the partition's macros draw 67.6 mW in the window
against 56.0 mW over the whole run, and the partition 75.2 mW against 58.8
mW. A top counts each partition at the power of the partition's own whole
sign-off run, so the partitions must be signed off first, as ``make
signoff`` does. A trial of power and drop alone (``--only power,ir``) does not
give the partition a run that the top accepts, and the released tops'
trials showed partitions left out until their whole runs were made again.

The released configurations were signed off again at the window (run
``window_1.6``, configurations of commit 3f9a1f6) with their
layouts unchanged (their routed DEF files are release 1.5's):

================================  ============  ============  ===============================
Configuration                     Power         Drop          Verdict
================================  ============  ============  ===============================
``nhu_replica``                   72.7 mW       0.258%        SIGNOFF PASS
``nhu_replica_rev_b``             72.5 mW       0.258%        SIGNOFF PASS
``nhu_top``                       314.2 mW      1.901% VSS    SIGNOFF FAIL on ir only
``nhu_top-underflow_block``       314.2 mW      1.861% VSS    SIGNOFF PASS
``nhu_top_rev_b``                 312.4 mW      1.330% VSS    SIGNOFF PASS
``nhu_top_rev_b-count_clear``     312.4 mW      1.330% VSS    SIGNOFF PASS
``nhu_replica_1200``              86.7 mW       0.308%        SIGNOFF PASS
``nhu_top_1200``                  373.7 mW      1.591% VSS    SIGNOFF PASS
================================  ============  ============  ===============================

The project's drop maps of the whole block at 1.25 times the window's power
(``make ir-maps`` on release 1.0's runs, ``make eco-checks``, ``make
rev-b-checks``, ``make rev-b1-checks`` and ``make grade-checks``, every one
passing):

================================  ============  ============
Block                             VDD           VSS
================================  ============  ============
Release 1.0                       1.82%         2.70%
Release 1.1                       1.82%         2.65%
Revision B                        1.82%         1.98%
Revision B1                       1.82%         1.98%
1.2 GHz grade                     2.24%         2.37%
Four-bank derivative              1.77%         2.02%
================================  ============  ============

Release 1.0's top misses the top's 1.9% on VSS by 0.001% at a hold cell
(``hold8319``) near its north edge, where revision B's grid reads 1.33%. It
stays released as it was, and the miss is a row of ``signoff/pending``.

Hold cells by class
-------------------

In the first pass the partition kept 163 delay cells on SRAM write-data pins
(median 27.2 ps of slack) and the top 221 on the staging buffers' (38.0 ps).
The paths showed two causes.

In the partition the SRAMs were clocked with the registers: a
``u_upd_word_stage`` register launched at 111 to 117 ps at FF, and its SRAMs
were clocked at 112 to 123 ps. The view's 50 ps hold and the 10 ps of
uncertainty ask for about 55 ps after the SRAM clock, and the word arrives
about 55 ps after its register's. Each pin needed 10 to 25 ps, and the
smallest delay cell at the pin, driving the routed wire to it, gave 40 to 87
ps. At the top the staging buffers' write data is launched from
``u_ring_interface.u_core_side`` registers behind their clock gate at 248 ps
at FF, against the buffers' clock at 297 ps, and the repair before routing
sized its cells on estimated wires: HB4xp67 cells with 46 to 55 ps of slack
were needed by about 8 ps.

Three attempts were made at the partition's class:

1. The routed repair sizes every delay cell of the repair before routing
   again from the routed need, keeping 8 ps (run ``b4_close1``). It removed 7
   and made 34 smaller, and the class stayed at 156 cells, 25.8 ps, because
   the cells are needed and no smaller delay exists. At the top the same
   step removed 20 cells and made 138 smaller, to 13.6 ps, and was kept.
2. Each wrapper gate's clock pin moved up to the tree's trunk net that puts
   its SRAMs 25 ps at FF ahead of the register mean (``b4_close2``). The class
   was gone, but the gates' wires on the trunk made every register 67 ps
   later at SS and setup fell to +39.4 ps before the repair. Dropped.
3. A clock buffer per SRAM column on the root net, sized from BUFx4f to
   BUFx16f to the same target. Placed among the column's gates
   (``b4_close3``), its wire on the root made the register mean 17 ps later
   at SS. Placed beside the root buffer (``b4_close4``), the register mean
   stayed at 203.1 ps (``b4_pass3``: 202.5 ps) and the SRAMs came to 96.4 to
   109.7 ps at FF against a target of 101.8 ps. Kept.

::

    [INFO FLW-0147] SRAM column at x 63 um: 4 gates on BUFx12f, SRAMs at 102.3 ps at FF (87.3 to 116.3)
    [INFO FLW-0147] SRAM column at x 106 um: 4 gates on BUFx12f, SRAMs at 109.7 ps at FF (95.4 to 123.6)
    [INFO FLW-0147] SRAM column at x 0 um: 4 gates on BUFx8, SRAMs at 101.6 ps at FF (86.3 to 116.8)
    [INFO FLW-0147] SRAM column at x 42 um: 4 gates on BUFx4f, SRAMs at 96.4 ps at FF (81.4 to 110.9)
    [INFO FLW-0148] SRAM clock target at FF 101.8 ps, 25 ps ahead of the mean register arrival

The partition then needs no delay cell at an SRAM pin. Its worst SRAM input
hold is +10.0 ps, the SRAM inputs keep +122.2 ps of setup (+152.8 ps before)
and the read paths +175.7 ps of hold (+195.8 ps before). The routed repair's
mends now aim at 6.5 ps as the top's do, and the partition's sign-off hold
rose from +5.1 to +6.7 ps in both modes.

==================  ======================  ======================
Class               ``b4_pass3``            ``b4_close4``
==================  ======================  ======================
Partition
scan hops           14, 17.5 ps             12, 16.9 ps
update trunk        111, 11.5 ps            79, 15.2 ps
lane inputs         238, 8.9 ps             95, 12.8 ps
SRAM pins           163, 27.2 ps            none
Top
scan hops           9, 18.6 ps              7, 18.7 ps
retire inputs       16, 16.1 ps             33, 13.7 ps
SRAM pins           221, 38.0 ps            212, 13.8 ps
other               38, 19.1 ps             10, 16.6 ps
==================  ======================  ======================

Cells and median slack at FF from ``make hold-cells``. Every class's median is
within 20 ps, 15 ps beyond the 5 ps margin. The top's SRAM-pin cells are
still one a pin, each now sized from its routed need.

Checks
------

Released layouts. The new steps run only where the derivative's
configurations set ``MACRO_CLOCK_ADVANCE`` and ``ROUTE_ECO_HOLD_TRIM``.
Revision B's partition and top, built again in copies with the changed
scripts, gave routed DEF files byte-equal to release 1.5's (62cff984704c and
212d3be0586d), and so did the grade's top and revision B's top when the
working build ran them again from the clock tree stage (94a3ed2cdb81 and
212d3be0586d). Release 1.0's levels, release 1.1's top and revision B1's top
were not built again here.

``make handoff`` then built all five sets, the derivative's included, with
every check passing. One earlier run of it stopped without a message after
the partition check of release 1.1's set had written its XOR result, and
``make handoff-1000`` alone and the whole ``make handoff`` again passed. The
cause was not found.

The derivative's hand-off set was built from these layouts and sign-off
runs (``make handoff-b4``), and ``make handoff-cases`` passed on it and on
revision B1's set: every part passes and each bad input fails its check. The
top's SS Liberty view times every port path within 2.1 ps of flat timing.
``make timer-correlation-b4`` fails: every judged path agrees with sign-off
within 2.5 ps, but at FF the hold of ``gen_lane[0].u_lane.credits_used[2]``
from ``lane_req_valid[0]`` reads 46.1 ps in the layout's timer and 38.7 ps in
sign-off, 7.5 ps apart against the 5 ps tolerance. Its cause was not found
here. It stays a failing check and an open item.

Not run here: the release run.
