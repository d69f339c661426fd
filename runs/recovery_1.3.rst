Release 1.3: clock balance and hold recovery of the 1.2 GHz grade
=================================================================

Release 1.3 builds the 1.2 GHz grade's layouts again from the same sources,
constraints in picoseconds, outline and pins. The top's core registers take
their clock from taps on the partitions' trunk (specification, section Clock
tree of the 1.2 GHz grade), every stage that repairs hold keeps one margin
of 5 ps and reads port delays per corner as sign-off does, and the scan
chains of both levels are ordered again after the clock tree. Slack is in
ps, setup at SS and hold at FF. Release 1.2 figures are those of run
``speed_1200`` and its sign-off runs; its leakage and the top's own power
were measured again here from copies of its databases (run
``recovery_before``). Release 1.3 figures are those of run ``recovery_1.3``:
the working tree's layouts with their whole sign-off runs
(``build/signoff/replica_1200_full`` and ``top_1200_full``, SIGNOFF PASS with
28 and 29 checks). Every run that decided something is in ``runs.csv``.

Results
-------

=================================  ========================  ========================
Figure                             Release 1.2               Release 1.3
=================================  ========================  ========================
Partition sign-off                 +14.8 / +9.4              +41.5 / +5.7
Top sign-off                       +2.9 / +5.2               +39.4 / +5.5
Flat timing, both modes            +1.5 / +11.1              +37.8 / +6.2
Top minus partitions, SS / FF      +20.3 / -17.4             -2.1 / -3.9
Insertion / skew at SS             465 / 60                  436 / 54
Insertion / skew at FF             319 / 61                  311 / 40
Hold cells, partition              3,384                     354
Hold cells, top                    6,152                     412
Scan hop hold cells, partition     2,447                     36
SLVT, partition / top / block      2.28% / 8.21% / 3.57%     2.43% / 12.02% / 4.20%
SLVT cells at the top              1,312                     1,237
Cells, partition / top             14,446 / 15,987           11,400 / 10,287
Cell area, partition / top (um2)   2,054.7 / 1,834.8         1,850.0 / 1,410.7
Leakage, partition / top (mW)      1.231 / 0.462             1.219 / 0.446
Power at 833 ps, block             363.0 mW                  362.2 mW
Power, partition / top's own       84.0 / 26.8 mW            83.9 / 26.5 mW
Partition utilization              54.08%                    53.03%
Throughput, latency                8.000, 8 cycles           8.000, 8 cycles
=================================  ========================  ========================

Flat timing includes the partitions' SRAM derate of 10% (record
``flat_derate``), which moved no reported slack of release 1.2. The top's
SLVT share rose because its hold cells left; its SLVT count fell, and the
block stays at 4.20%. Cell counts exclude taps, fill and decap. The drop
maps of release 1.3 were not drawn again in this session, so the release
1.2 maps (2.12% VDD and 2.31% VSS whole at 1.25 times peak) stand until the
release run; sign-off's own drop check passed on both levels.

Hold cells by class (``make hold-cells``):

===================  =========  =========  =========  =========
Class                Partition  Partition  Top 1.2    Top 1.3
                     1.2        1.3
===================  =========  =========  =========  =========
Scan hops            2,447      36         1,212      16
Update trunk         287        129        0          0
Lane inputs          210        130        0          0
Lane outputs         0          0          4,511      0
Retire inputs        0          0          16         26
Stamps and returns   0          0          31         0
SRAM pins            283        50         114        268
Other                157        9          268        102
Total                3,384      354        6,152      412
===================  =========  =========  =========  =========

Two top classes grew. The retire inputs are captured by top registers from a
port, and keep 5 ps in flat timing as finding H3 of the design review asks
(flat hold +8.7 ps). The SRAM pins class is write data into the staging
SRAMs from the ring interface's request registers: these sit behind their
clock gate and now run 3 ps before the SRAMs' clock at FF, where release 1.2
clocked them 25 ps after it. The 268 cells keep 35 to 44 ps of hold at
sign-off, so part of them is beyond the margin; they were placed at the
clock tree stage, where the gate stood 16 ps from its target.

Setup and hold by class, flat timing:

===============  ==================  ==================
Class            Release 1.2         Release 1.3
===============  ==================  ==================
Lane valid to    +29.3 / +68.9       +47.4 / +67.5
clock gates
Lane inputs      +15.9 / +38.7       +47.4 / +16.1
Lane outputs     +1.5 / +94.2        +89.6 / +34.4
Update trunk     +93.3 / +41.8       +130.3 / +54.8
Stamps           +90.3 / +50.9       +190.3 / +84.6
Tracker count    +22.2 / +18.8       +123.6 / +17.1
Retire inputs    +54.1 / +20.1       +42.3 / +8.7
SRAM writes      +129.7 / +11.1      +110.4 / +7.1
Scan hops        +73.2 / +13.1       +85.7 / +6.2
===============  ==================  ==================

The top's own sign-off by class, from its SS and FF sessions: lane inputs
+2.9 / +14.8 to +43.2 / +14.4, retire inputs +38.0 / +5.2 to +39.4 / +7.5,
lane outputs +59.5 / +137.8 to +135.0 / +63.5, update trunk +98.8 / +33.3
to +140.5 / +56.2, stamps and returns +78.7 / +81.7 to +139.2 / +55.3 and
the top's scan hops +117.6 / +12.8 to +181.2 / +6.4. Lane outputs gained
their setup from losing the delay cells of the single FF reference, as
finding H2 expected; the retire inputs moved little, and lane inputs and the
trunk gained from the alignment.

Closure
-------

Taps on the trunk (runs ``recovery_taps_far`` to ``recovery_taps_eight``).
The first taps took the trunk net that the tree step timed nearest the
partitions' mean, and two of them hung on far runs, which routed 40 ps
earlier than estimated: the top ran 19 ps early at both corners. Each tap
now stays on the run into its own partition and is trimmed by LVT buffers
and its own size. The trim step's estimate differed from the routed levels
in two ways (run ``recovery_scan_order``): the trunk's double-width rule,
which the router tapers away, made the trunk 24 ps fast before routing, and
the top's tree was priced off its clock layers. The rule is now assigned at
global routing, and the top's tree is priced on M6 and M7 (run
``recovery_trunk_rule``).

Hold repair. The layout tool pads ends that already meet the hold margin;
at global route it placed 1,439 buffers a pass on 32 failing ends. The
grade's stages now repair each end to the margin and no further. Port
delays are read per corner: an output from each corner's reference, an
input's late side from the SS reference and its early side from the
register nearest the mean at both corners. Reading the early side from both
corners' registers took 122 ps of hold cells on the retire inputs for the
SS register read at FF (run ``recovery_trunk_rule``, flat setup +8.1 ps).
The last repair's mends aim 0.5 ps past the margin, because run
``recovery_sizes`` ended 0.02 ps under it at sign-off on ``ring_in_data[9]``
after the mended nets were routed again.

Scan order. Ordering the chains after the tree took the partition's hops
across clock leaves from 1,539 to 122. At release 1.2's margin of 20 ps it
saved little, because hops on one leaf still need cells then (run
``scan_order_m20``); with the 5 ps margin the scan hop class fell from 1,047
to 102 on release 1.2's flow (``scan_order_m5``). In run ``recovery_first``
the order removed a buffer that also fed logic at the top, which sign-off's
structure, equivalence and RTL checks caught. The order now never takes such
a buffer, and stops when any net is left without a driver (bad input
``scan_order_lost_driver.tcl``).

Checks
------

Run on the layouts of ``recovery_1.3``: both whole sign-off runs, flat
timing (``flat-timing``), hold cells by class, the SLVT share, equivalence of
the routed partition netlist with its RTL (the checker's verdict
equivalent), and the floorplan check of the partition (53.03%). Not run on
these layouts in this session: the whole ``make grade-checks`` (scan shift,
four-state, drop maps, lane inputs, the top's floorplan check), the timer
correlation on the grade's final databases, the hand-off sets, and the
fresh-clone run of ``make signoff`` in release mode. These were run later,
on the same layouts, in run ``release_1.3`` (record *Release 1.3*), which
made release 1.3 the grade's release.
