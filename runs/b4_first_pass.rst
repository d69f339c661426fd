Four-bank derivative: first full pass and RTL freeze
====================================================

The four-bank derivative (specification, section Four-bank derivative) was
taken from its sources through a trial placement, three full passes of the
partition and three of the top, the sign-off command on both configurations
and the project's checks. The second pass missed the drop target, and the
third added a clock gate to each SRAM wrapper before the RTL froze. Slack is
in ps, setup at SS and hold at FF, with 5% OCV (10% on the SRAM arcs), 30 ps
of setup and 10 ps of hold uncertainty. The figures of the results tables
come from the working tree's runs on commit f0f6fbf (run ``b4_pass3``): the
flow in ``build/replica_b4`` and ``build/top_b4``, sign-off in
``build/signoff/replica_b4_full`` and ``build/signoff/top_b4_full``, and
``make b4-checks`` in ``build/checks_b4``. The second pass's figures are
given beside them where they differ. Every run is a row of ``runs/runs.csv``,
the dropped ones too.

Results
-------

==============================================  =================================  =================================
Figure                                          Partition (``nhu_replica_b4``)     Top (``nhu_top_b4``)
==============================================  =================================  =================================
Cells at the first synthesis (registers)        10,346 (2,852)                     6,051 (2,105)
Cells of the frozen RTL                         10,224                             6,221
Plan                                            about 22,000                       about 15,000
Outline                                         122.472 by 163.08 um               604 by 205.28 um
Routed utilization                              54.15%                             68.3% of the core
Sign-off, func                                  +87.3 / +5.1                       +91.9 / +6.8
Sign-off, shift                                 +7531.0 / +5.2                     +734.0 / +6.8
Port skew, SS                                   12.4 (limit 50)                    21.4
Power, workload at the period                   58.8 mW (macros 56.0 mW)           257 mW for the block
Second pass, ungated SRAM clocks                119.2 mW (macros 115.8 mW)         499.1 mW for the block
Drop at peak, sign-off                          0.173% per rail (limit 0.5)        1.03% per rail (limit 1.9)
Second pass                                     0.356% per rail                    VDD 1.88%, VSS 2.09%
Hold cells                                      526                                284
SLVT share                                      2.60%                              1.37%
Sign-off verdict                                SIGNOFF PASS                       SIGNOFF PASS
==============================================  =================================  =================================

==============================================  ======================================================
Block figure                                    Run ``b4_pass3``
==============================================  ======================================================
Flat timing, func                               +66.0 / +6.4
Flat timing, shift                              +732.4 / +6.4
Clock insertion / skew, core_clk, flat          432.8 / 45.0 at SS, 311.0 / 35.6 at FF
Top registers against partitions' mean          -0.5 at SS, -0.6 at FF; taps within 4.0
SRAM clock pins against the register mean       -3.9 to +9.7 at SS, -3.7 to +10.0 at FF (partition)
Drop at 1.25 times peak, whole block            1.51% per rail (limit 3%); second pass 2.80% VDD, 3.06% VSS
SLVT share, top and four partitions             2.39%
Lane inputs: cells beside the port buffer       0 of 208
SRAM paths at the kit's factor of 1.42          +121.0 from the SRAMs, +139.1 into them
==============================================  ======================================================

The sign-off verdict lines::

    SIGNOFF PASS nhu_replica_b4: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS nhu_top_b4: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and of the project's checks::

    check_floorplan: all checks passed
    check_top_floorplan: all checks passed
    equivalence pass: nhu_replica 6_final equivalent to the RTL (exit 0, 4 s)
    four-state: PASS
    flat-timing: PASS
    vt-share: PASS (SLVT at most 25% of cells)
    VDD    8.14 mV  1.29%  1.36 mV  0.22%  9.50 mV  1.51%  PASS
    VSS    8.14 mV  1.29%  1.36 mV  0.22%  9.50 mV  1.51%  PASS
    ir-maps: PASS (whole at most 3% per rail)
    lane_inputs: PASS 208 lane inputs, 208 reach a partition pin, 0 cells beside the port buffers, 0 ports failed
    hold-cells: PASS
    spare_check: PASS
    grade-checks on b4: PASS

The scan shift ran through all eight chains of the partition (357 or 356
flops) and the nine of the top (1,652 or 1,647 flops, and 313 in the ring
chain), with no scan flop outside a chain.

Function
--------

The testbench at a 1,000 ps period passes every released run and revision
B1's cases at four banks, and sign-off's bench, coverage and mutant checks
pass on both levels. The readback run writes and reads back every table,
replica, bank and slot, with both halves of each encapsulation word random.
Two wrapper faults were tried on a scratch copy of the RTL, the halves of
``nhu_sram_128x128`` swapped and the write enable of ``u_high`` tied off, and
all 13 runs failed on each (finding D5). With the model's ``STAGE_DEPTH`` put
back to 128 the batches run fails (finding D6). The testbench also fails
when a derivative macro is clocked in a cycle without an access, and with
the gate enable of ``nhu_sram_128x64`` tied to 1 the workload run failed at
12.5 ns (review row G3).

Random traffic (``make b4-random``, seeds 13 to 20, 20,000 cycles a seed
after 200 to settle, every lane offering in every cycle):

======  ===========  ====================
Seed    Revision B1  Four-bank derivative
======  ===========  ====================
mean    5.685        6.605
min     5.674        6.595
max     5.697        6.614
spread  0.023        0.019
======  ===========  ====================

The derivative takes 16.2% more lookups (0.920 a cycle), against the target
of 10% and the first-order model's 17%. The spread over seeds is a fortieth
of the gain. An earlier draw seeded the two lanes of a partition from
neighbouring values of one linear generator, so that they met on the same
draws whatever the seed and the spread was understated. Each stream's seed
now goes through a mixing function.

The access listing (``make b4-access``) holds all 98 macros. In the
workload's window of 6,499 cycles the busiest ``fakeram7_128x64`` is enabled
in 26.8% of the cycles (``u_replica1.u_adj_bank0_slot1.u_macro``) and the
busiest staging buffer in 1.5%. Lane 0 of each partition takes banks 0 and 2
in turn and lane 1 banks 1 and 3, so the workload has no conflict (8.000
lookups per cycle, latency 8). The window spans two flips. While a slot is
live its macros are read in exactly half of the cycles, which is the rate of
one half on which the limits' 2 mW rest. The busiest lines of the listing
(``build/b4/access/macro_access.txt``)::

    macro instance enabled written cycles rate
    fakeram7_128x64 nhu_tb.dut.u_replica1.u_adj_bank0_slot1.u_macro 1740 11 6499 0.2677
    fakeram7_128x64 nhu_tb.dut.u_replica3.u_adj_bank0_slot1.u_macro 1740 11 6499 0.2677
    fakeram_256x128 nhu_tb.dut.u_staging0.u_macro 96 24 6499 0.0148

Sign-off's mutant check leaves one survivor in the partition and none at
the top. In the partition, 105 (``'upd_bank == adj_bank[l]'`` stuck at 0 in
``adj_request``) cannot change a port: the unit proof of the write guard,
which passes at four banks, shows that an update write never meets a waiting
lookup in its slot, so that term is always false, and it stays listed. At
the top, 95 (``'rdbk_slot == 1'`` stuck at 1 in ``u_replica2.enc_enable``)
survived the earlier bench. It also feeds the readback's wait, and the
readback run's trials of every table, replica, bank and slot now kill it.

Synthesis
---------

The partition came to 10,346 cells, 2,852 of them registers, and the top to
6,051 with 2,105 registers. The plan's 22,000 and 15,000 were taken from the
requirements' estimate, while release 1.0's partition synthesized to 9,184
cells. The derivative's partition is 12.7% larger than that and has eight
more registers (the column slot registers). The frozen RTL, with its 16
clock gates, synthesized to 10,224 and 6,221 cells. The specification now
gives the synthesized sizes as the plan's (section Four-bank derivative,
Budgets).

Floorplan, placement and read paths
-----------------------------------

Trials ``b4_trial1`` to ``b4_trial3`` settled the arrangement. With the
adjacency macros at the north, the encapsulation words crossed the inner
columns at mid height on M6 and the trial global route overflowed on 1,005
gcell edges. With the encapsulation halves at the north it overflowed on 41.
The outline was then narrowed to revision B's width (122.472 um), which keeps
the column pin edges clear of the M5 strap pairs, at 163.08 um, from the
column of 144.72 um and a north band of 18.36 um.

Both macro read paths keep far more than the +30 ps that would have called
for a register stage, in every run:

=============  ==================  ===============  ==================
Run            Outline (um)        Adjacency read   Encapsulation read
=============  ==================  ===============  ==================
``b4_trial3``  124.416 by 163.08   +191.4           +224.2
``b4_pass1``   122.472 by 163.08   +275.6           +211.8
``b4_pass2``   122.472 by 163.08   +177.5           +240.3
``b4_pass3``   122.472 by 163.08   +270.8           +254.7
=============  ==================  ===============  ==================

No stage was added, so the latency stays 8 cycles and ``LANE_CREDITS`` 5.

In the global route of ``b4_pass3`` 26 gcell edges overflowed, 24 of them
horizontal edges on M6 over the columns (88 and 72 in ``b4_pass2``). M3
carries 36.3% of its capacity and M5 22.7%, and no vertical edge is more than
one track over. The detailed router finished with no violation.

Full passes
-----------

Pass 1 (``b4_pass1``) gave a clean partition (SIGNOFF PASS, hold +4.9 ps) and
a top that failed on three counts with its causes:

* ``stamp_epoch`` of each partition drove 0.386 to 0.396 ns of slew at the
  top, because the partition's view lumps the 145 um wire behind the pin. The
  partition's SDC now sets a maximum transition of 150 ps on its outputs.
* The partition's scan inputs sat on long wires to the chain heads, which
  revision B's top had to drive with BUFx6f. Each now gets a BUFx4f at its
  pin after the scan order, and the top's drivers of ``scan_in`` stay small.
* Hold cells added at the clock tree stage on placement parasitics kept a
  median of 24.5 ps (update trunk) and 35.7 ps (SRAM pins) at FF. With
  ``HOLD_AFTER_GLOBAL_ROUTE`` the tree stage repairs setup only, and hold is
  repaired on the global route's parasitics and mended on the routed
  database.

Pass 2 met two new faults in the partition, both fixed in the flow:

* ``b4_pass2a`` failed port skew at SS (56.3 ps against 50). Six SRAM clock
  buffers hung on one branch of the tree (``clknet_2_3_0_core_clk``, 52 fF),
  whose slew reached 102 ps, and its registers were clocked 75 ps after the
  rest. The choice of each SRAM's tree net now also counts the delay that the
  buffer adds to the net's own sinks, times ``MACRO_CLOCK_LOAD_WEIGHT`` (4).
  The buffers then spread over twelve nets and port skew fell to 29.6 ps.
* ``b4_pass2b`` failed one slew: a HB1xp67 that the global route's hold
  repair put on two SRAM address pins reached 329 ps against 320. With
  ``ROUTE_ECO_SLEW_MEND`` the routed database's repair puts a BUFx2 behind
  each driver over its limit.

Both settings were read only by the derivative's configuration, so the
released levels are built as before. The first went again with the SRAM
clock buffers in pass 3.

Pass 2 (``b4_pass2``) then gave a clean partition and a top that failed on
its drop alone (section Drop). Pass 3 (``b4_pass3``) is the frozen RTL with a
clock gate in each SRAM wrapper. The gate's clock pin is a register sink, and
the tree builder buffers each gated net and balances the SRAM clock pins with
the registers, so the SRAMs stand within -3.9 and +9.7 ps of the partition's
register mean at SS. The buffers of pass 2 and their weight are no longer
needed. ``MACRO_CLOCK_GATES`` leaves the gated clock pins on their gates,
where the earlier flow moved every SRAM clock pin to the tree.

Hold cells by class
-------------------

Hold cells now go in at the global route (201 in the partition and 261 at
the top, after 10 and 2 at placement) and in the routed database's mends
(315 and 21). The classes that keep a median of more than 20 ps of hold at
FF, 15 ps beyond the 5 ps margin, in the hold cell check of ``b4_pass3``:

===================================  =====  ============  ======================
Class                                Cells  Median slack  Revision B1
===================================  =====  ============  ======================
Partition, update trunk              111    11.5          260 cells, 20.9
Partition, SRAM pins                 163    27.2          16 cells, 36.2
Top, SRAM pins (staging buffers)     221    38.0          108 cells, 16.8
===================================  =====  ============  ======================

The update trunk, the scan hops (17.5 and 18.6), the top's retire inputs
(16.1) and the other top cells (19.1) are inside the goal now. The SRAM pins
are not. In the partition all 163 sit on write data pins (``wd_in``), each
behind ``u_upd_word_stage``, whose every bit fans out to eight or sixteen
macros: 93 from the global route's repair (HB1xp67 and HB2xp67) and 70 mends
on the routed database (HB1xp67), at a median of 28.6 ps. Each pin needs a
few ps, and the smallest delay cell gives far more into a macro pin's 5 fF,
where the mend's table counts 11 ps. A delay ahead of the fan-out, or a
smaller buffer for small needs, is the candidate for closure, which also has
the staging buffers' pins at the top to answer.

Drop
----

In pass 2 the partition kept 0.356% per rail at peak, but the top missed on
VSS (2.09% at peak against 1.9%) and the whole block reached 3.06% on VSS at
1.25 times peak against 3%. The cause was power. The block took 499.1 mW
against revision B1's 302.7 mW, and 258 mW of that was the macros' clock
energy in their views: 1.345 pJ at every clock edge whether a macro is
enabled or not, 2.69 mW a macro at 1 GHz, which sign-off adds to the 2 mW a
macro of the limits. The plan counted that energy as logic, at 21.5 mW in
revision B's partition, and tripled the macros.

The clock gate in each wrapper charges that energy only in the cycles that
access a macro. The partition fell to 58.8 mW and the block to 257 mW, and
the drop to 0.173% per rail in the partition and 1.03% at the top at peak,
and 1.51% per rail for the whole block at 1.25 times peak. The drop maps are
``runs/checks_b4_ir_nhu_top_{VDD,VSS}.png`` and
``runs/checks_b4_ir_nhu_replica_{VDD,VSS}.png``. Sign-off's power averages
the whole workload run of 22,369 ns, in which the macros are idle while the
tables load, so the figure lies below the peak window's.

Freeze
------

The derivative's RTL is frozen at ``derivative/b4/rtl.patch`` as committed
in f0f6fbf (sha256 948b409a12b2), applied to revision B1's sources. It is the
patch of f47e071 with the clock gate in each SRAM wrapper, which the drop
miss of pass 2 called for. The change to the plan's clock structure has its
own review rows G1 to G5 in the design review. The partition's outline is
122.472 by 163.08 um (19,972.7 um2, 54.15% routed, 1.332 times taller than
wide, bank channels of 25.636 um and a corridor of 4.32 um) and the die 604
by 205.28 um (123,989.1 um2, channels of 11.88 um between the partitions),
as the specification states. A later change to the RTL needs a reason from a
report, a review or a failing test.

Not done or open
----------------

* The SRAM pin classes of both levels keep more than 15 ps beyond the hold
  margin. The partition's sign-off hold (+5.1 ps) is only just above the
  5 ps target.
* Sign-off's mutant check keeps survivor 105 in the partition (above).
* An unclocked macro holds its last word, so a readback captured a cycle
  late is caught only by readbacks under traffic (review row G4), and a
  ``ce_in`` tied high behind a working gate is equivalent in function and not
  tested (G3).
* Timing through the SRAMs rests on typical-only views with the 10% derate.
  At the kit's TT-to-SS factor of 1.42 on the SRAM arcs, flat timing keeps
  +121.0 ps from the SRAMs and +139.1 ps into them at SS.
* No hand-off set or release run was made for the derivative.

Pictures
--------

* ``runs/nhu_replica_b4_placed.png``: the placed partition of ``b4_pass3``,
  four columns of six macros, logic in the bank channels and the north band.
* ``runs/nhu_replica_b4_routed.png``: the routed partition.
* ``runs/nhu_top_b4_placed.png``, ``runs/nhu_top_b4_routed.png`` and the
  small ``runs/nhu_top_b4.png``: the top.
