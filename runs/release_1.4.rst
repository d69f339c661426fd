Release 1.4: revision B of the 1.0 GHz block
============================================

Revision B is the 1.0 GHz block implemented again from the sources to GDS:
release 1.1's function (the released RTL with the release 1.1 patches,
applied to a copy), the grade's clock structure and hold repair of release
1.3 at 1.0 ns, and spare groups in both levels for metal-only changes
(specification, section Revision B). The levels are ``nhu_replica_rev_b``
and ``nhu_top_rev_b``; the cells keep the names ``nhu_replica`` and
``nhu_top``. Slack is in ps, setup at SS and hold at FF.

The figures of this record come from the release run ``release_1.4``:
``make signoff SIGNOFF_RECORD=--release`` from a fresh clone of commit
b7da297 with an empty build folder and an empty home folder, which built all
seven configurations from their sources, gave SIGNOFF PASS for each and ran
the project's checks on every top, ``make rev-b-checks`` among them, and
``make handoff`` after it in the same clone. Revision B's routed DEF files
have sha256 62cff984704c (partition, byte for byte that of the working
tree's run ``rev_b_1.4``) and 212d3be0586d (top, run ``rev_b_drive``, which
changed two buffers of ``rev_b_1.4``'s top). The timer correlation (``make
timer-correlation-rev-b``) ran in the working tree on the same DEF files.

Results
-------

Release 1.1's figures are those of run ``release_1.1`` (commit 8f89560);
its power and leakage come from the working tree's sign-off runs of its
layouts (``replica_full`` and ``eco_full``), whose DEF files are byte for byte
those of run ``release_1.3``. The grade's figures are those of run
``release_1.3`` (commit 8f48773).

=========================================  =====================  =======================  =======================
Figure                                     Release 1.1            Grade, release 1.3       Revision B
                                           (1.0 GHz)              (833 ps)                 (``release_1.4``)
=========================================  =====================  =======================  =======================
Partition sign-off                         +83.6 / +2.8           +41.5 / +5.7             +46.4 / +5.7
Top sign-off                               +91.7 / +8.5           +39.4 / +5.5             +90.1 / +8.0
Flat timing, func                          +74.5 / +12.9          +37.8 / +6.2             +46.6 / +6.8
Flat timing, shift                         not recorded           796.8 / +6.2             730.1 / +6.8
Top registers against partitions' mean,    not measured           -2.1 / -3.9              +0.5 / -4.4
SS / FF (flat)
Worst tap against partitions' mean         no taps                not judged               +3.1 at SS, -9.5 at FF
                                                                                           (``clk_core_tap_2``)
Insertion / skew, core_clk, SS             451 / 51               436 / 54                 473.3 / 55.4
Insertion / skew, core_clk, FF             326 / 73               311 / 40                 336.5 / 41.4
Insertion / skew, ring_clk, SS / FF        not recorded           126.3 / 12.2, 78.4 /     140.2 / 25.9, 84.6 /
                                                                  11.1                     18.6
Hold cells, partition / top                2,326 / 4,918          354 / 412                412 / 163
SLVT, partition / top / block              1.78% / 4.27% / 2.34%  2.43% / 12.02% / 4.20%   1.73% / 1.58% / 1.70%
Cells, partition / top's own               13,006 / 15,117        11,400 / 10,287          11,697 / 11,280
Spare groups, partition / top              none                   none                     18 (252 cells, 2.15%) /
                                                                                           51 (714 cells, 6.33%)
Partition utilization                      54.0%                  53.03%                   53.29%
Power, block (workload at the period)      303.53 mW              362.2 mW                 302.74 mW
Power, partition                           70.24 mW               83.9 mW                  70.13 mW
Leakage at SS, partition / top's own       1.106 / 0.353 mW       1.219 / 0.446 mW         1.097 / 0.323 mW
Drop at 1.25 times peak, whole block       1.77% VDD, 1.93% VSS   2.21% VDD, 2.31% VSS     1.77% VDD, 1.93% VSS
Drop at 1.25 times peak, top / partition   not recorded           1.83% / 0.38% VDD        1.45% / 0.32% VDD,
                                                                                           1.61% / 0.32% VSS
Lane inputs: cells beside the port buffer  870 hold cells         0                        0; 13.6 ps at FF
                                                                                           (shortest), 35.9 ps at
                                                                                           SS (longest)
Timer correlation, judged paths            not run                within 0.3 ps            within 1.9 ps
Top's SS Liberty against flat timing       within 5.8 ps          within 8.2 ps            within 8.2 ps
Throughput, latency                        8.000, 8 cycles        8.000, 8 cycles          8.000, 8 cycles
Pins and outline                           release 1.0's          release 1.0's            release 1.0's
=========================================  =====================  =======================  =======================

The figures of the project's checks are those of ``make rev-b-checks``
(``grade-checks on rev_b: PASS``): both floorplan checks (partition 53.29% of
its core; chains of 355 and 356 in the partition, 223 to 224 and 313 at the
top, no scan flop outside a chain, spare flops left out by name), the routed
partition netlist equal to its RTL, scan shift through every chain of both
levels (9 chains of 1,643 to 1,648 and 313 through the partitions), the
four-state run, flat timing with revision B's targets judged (setup at least
+30 ps, hold at least +5 ps, the top's mean and each tap within 10 ps of the
partitions' mean), the SLVT share, the drop maps, the lane input check, hold
cells by class and both spare checks. The leakage figures are sign-off's
``leakage_power_mw`` at SS for the level's own cells. The block's power is
the top's sign-off figure, which counts each partition copy with its own
run's power.

Both levels were also proven equal to their sources by the flow's gates,
after the scan order (``4_cts``) and after the last repair (``5_route``):
four passes, each in about 3 s (partition) or 36 s (top).

Spare groups
------------

::

    spare_check groups 18, spare cells 252 of 11697 standard cells (2.15%, physical-only cells not counted), spare area 30.44 um2
    spare_check reach 11445 cells, worst 28.13 um (_10101_ at (78.27, 158.90) to group g17), limit 30.0 um
    spare_check groups 51, spare cells 714 of 11280 standard cells (6.33%, physical-only cells not counted), spare area 86.26 um2
    spare_check reach 8850 cells, worst 28.81 um (load_slew4398 at (231.77, 34.42) to group g39), limit 30.0 um,
      1716 lane port buffers and scan hop repeaters left out (76 repeaters)

Every group is present, at its table position, tied and unloaded, and every
spare flop's clock is on a clock tree buffer, in both routed databases.
The top's share of 6.33% is above the 3% to 5% that the plan expected:
the top needs 51 groups for the 30 um reach, as finding B3 foresaw, and has
fewer cells than the plan's 15,000 because its hold cells went from 4,918
to 163. The top's reach rule also leaves out the 76 repeaters on the scan
hops between partitions, which lie in the strip above the partitions, serve
the chains alone and are never touched by a functional change.

.. image:: nhu_replica_rev_b_spares.png
   :alt: Routed partition of revision B with its 18 spare groups highlighted

.. image:: nhu_top_rev_b_spares.png
   :alt: Routed top of revision B with its 51 spare groups highlighted

Hold cells by class
-------------------

By the worst hold path through each cell at FF (``make hold-cells``):

=====================  ==============  ==============  ==============  ==============
Class                  Partition       Median slack    Top             Median slack
=====================  ==============  ==============  ==============  ==============
Scan hops              17              18.3            8               15.4
Update trunk           260             25.9            0               -
Lane inputs            119             15.8            0               -
Retire inputs          0               -               19              18.4
SRAM pins              16              41.2            108             21.8
Other                  0               -               28              13.8
Total                  412                             163
=====================  ==============  ==============  ==============  ==============

Three classes keep more than 15 ps beyond the 5 ps margin, which the target
allows only with its cause stated: the partition's update trunk (260 cells,
a median 20.9 ps beyond the margin), the partition's SRAM pins (16 cells,
36.2 ps) and the top's SRAM pins (108 cells, 16.8 ps). All were placed by the
repair of the clock tree stage (255 cells in the partition) and of the global
route (154), which time with estimated parasitics. The layout tool's timer
reads the routed partition's paths up to 46 ps away from sign-off on its own
extraction (timer correlation, row ``final``), and its extraction gives a
median 11.6% more net capacitance than the open extractor's. Only the last
repair on the routed database times as sign-off does, and it adds cells but
never takes one away. The top's SRAM pins improved from the grade's 35 to 44
ps because their repair now waits for the global route, once the ring
interface's clock gate stands where the tree put it.

Removing or shrinking such cells on the routed database was tried once, in
run ``rev_b_trim`` (below), and not kept: with the SRAM pins included, the
partition's sign-off read the SRAM write data at +3.4 ps of hold, under the
5 ps target. The attempt without the SRAM pins was cut off before its
sign-off run and is not part of this release.

Closure runs
------------

Every run that decided something is in ``runs.csv``.

====================  ==========================================================================
Run                   What it decided
====================  ==========================================================================
``rev_b_grid_23``     The partition with a square 26 um grid (23 groups): sign-off passed apart
                      from the missing record row (+72.3 / +5.5 ps). A checkerboard of the same
                      pitch with groups added where the most row space is beyond reach needs
                      18 groups in the partition and 51 at the top (65 on the square grid)
``rev_b_scan_hops``   The first clock tree stage stopped: setup repair after placement had put
                      four scan hops behind pairs of inverters, which the scan order cannot
                      follow. The hops are moved back ahead of the inverters after repair
``rev_b_try1``        The top with LVT tap trimming and hold mends aimed at 5.5 ps: sign-off
                      hold +4.4 ps on ``retire_valid[7]`` (the timer correlation puts the
                      layout's timer 1.9 ps above sign-off on those ports), flat hold +4.6 ps,
                      ``clk_core_tap_1`` +20.1 ps at SS
``rev_b_try2``        SLVT delay buffers allowed in the tap trimming and mends aimed at 6.5 ps:
                      sign-off +103.1 / +8.0 ps, flat +61.4 / +6.8 ps, every tap within 9.5 ps;
                      leakage of the top's own cells 0.362 mW against release 1.1's 0.353
``rev_b_1.4``         SLVT logic cells with 90 ps of setup made LVT on the routed database
                      (873 cells): leakage 0.323 mW, flat setup +46.6 ps, sign-off +90.1 /
                      +8.0 ps
``rev_b_trim``        Hold cells of the routed database that keep more than 15 ps beyond the
                      margin at both corners made smaller or removed, the repair's aim kept:
                      partition classes trunk 216 cells at 14.8 ps, SRAM pins 7 at 35.7 ps,
                      top SRAM pins 201 at 18.7 ps, flat +67.0 / +5.6 ps; the partition's
                      sign-off read the SRAM write data at +3.4 ps of hold (the layout
                      tool's timer had it at 5 ps). Not kept; a second try that leaves SRAM
                      pins alone was cut off before sign-off
``rev_b_drive``       The top's two buffers that drive ``u_replica0`` ``scan_in[0]`` and
                      ``scan_in[1]`` (BUFx2, BUFx3) made BUFx6f on the routed database, where
                      the partition's view lumps 16.3 and 18.0 fF at the pins: the top's SS
                      Liberty view reads every port within 8.2 ps of flat timing (12.2 ps
                      before, against 10 ps); sign-off +90.1 / +8.0 ps, flat timing, hold
                      cells, spares and the partition unchanged
``release_try1``      The first release run, started in the session's first minute from
                      commit 209700d: four configurations passed, then a command of this
                      project that stopped a working-tree sign-off run matched the release
                      run's recipe by its text and stopped it too, during ``nhu_top_1200``
                      (which passed on its own). The layouts it built equalled the working
                      tree's byte for byte
====================  ==========================================================================

The released levels did not move. In a fresh clone of the commits that
change shared scripts (``scan_order.tcl``, the top's ``post_cts.tcl`` and
``route_eco.tcl``, each change behind a setting that only revision B makes),
``make layouts`` and ``make eco-gds`` rebuilt the tops from the clock tree
stage and gave all five routed DEF files byte for byte equal to release
1.3's (run ``rev_b_released_levels``).

Release run
-----------

Run ``release_1.4`` started 99 minutes into its session, at 02:04 UTC, and
``make signoff`` took 108 minutes on 15 cores; ``make handoff`` took
6 minutes after it. Finding B5's budget of about two hours held. The
first release run (``release_try1``), started in the session's first
minute, was stopped during its fifth configuration by a command of this
project, and the top of revision B changed before the run was made again
(run ``rev_b_drive``), so the run of record did not start in the first half
hour. Its verdicts and the project checks' summary lines, each as it first
appears in the log::

    SIGNOFF PASS nhu_replica: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS nhu_top-underflow_block: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS nhu_replica_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhu_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS nhu_replica_rev_b: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhu_top_rev_b: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    check_floorplan: all checks passed
    check_top_floorplan: all checks passed
    scan shift nhu_replica: PASS
    scan shift nhu_top: PASS
    four-state: PASS
    flat-timing: PASS
    lane_inputs: PASS 208 lane inputs, 208 reach a partition pin, 0 cells beside the port buffers, 0 ports failed
    hold-cells: PASS
    grade-checks on grade: PASS
    spare_check: PASS
    grade-checks on rev_b: PASS

The routed DEF files of the released levels are byte for byte those of
release 1.3: the grade's have the recorded sha256 9ab030c7916a (partition)
and 94a3ed2cdb81 (top), and release 1.0's partition (2b9ef89e7498) and top
(c3ee721c468c) and release 1.1's ECO top (c990ca30689e) equal those of
``release_try1``, whose flow scripts were those of run
``rev_b_released_levels``. The change of run ``rev_b_drive`` stands behind a
setting that only revision B's top makes.

Hand-off of revision B
----------------------

``make handoff`` built all three sets in the release clone, revision B's in
``build/handoff_rev_b`` with a manifest that names revision B. Its check of
the top's SS Liberty view against flat timing::

    port paths of nhu_top at SS, flat against the model, tolerance 10 ps
    check           ports  worst gap  untimed
    input setup       256       -8.2        0
    input hold        256        7.3        0
    output setup     1459       -1.5        0
    output hold      1459       -1.0        0
    gap scan_in[1] setup: 180.8 ps flat, 172.6 ps from the model
    gap scan_in[1] hold: 193.0 ps flat, 200.3 ps from the model
    gap scan_in[0] setup: 213.9 ps flat, 207.1 ps from the model
    gap scan_in[0] hold: 165.2 ps flat, 171.2 ps from the model
    gap scan_in[6] setup: 143.1 ps flat, 139.3 ps from the model
    not compared: core_clk core_rst_n ring_clk ring_rst_n
    port-timing: PASS

Before run ``rev_b_drive`` the same check read ``scan_in[0]`` and
``scan_in[1]`` 11.7 to 12.2 ps from flat timing, with the view pessimistic
on setup and optimistic on hold by the same amount. The view was not
double-derated, as first supposed: the top's timer, with the partition as a
view, read the BUFx2 into ``u_replica0`` ``scan_in[0]`` at 80.8 ps, and flat
timing read it at 60.3 ps, because the partition's view puts the 14.6 fF of
wire behind the pin on the pin itself and the wire's resistance, which
shields the driver from most of it, is lost. The same wire's own delay is
then counted again inside the partition's arc. Trials on the routed top with
the driver made BUFx4, BUFx6f and BUFx12f gave gaps of 8.8, 6.2 and 4.1 ps;
the repair takes BUFx6f (specification, section Revision B). The numeric SDC
of revision B's set reads every port with positive slack at every corner
(least input hold 5.9 ps at FF in functional mode).

Not run or not met
------------------

- The release run of record did not start in the first half hour of its
  session (above); its wall time is within B5's budget.
- The three hold cell classes above keep more than 15 ps beyond the margin,
  with their cause stated.
- SRAM paths are timed with typical views only. Flat timing's lines with
  the kit's factors on the SRAM arcs (1.42 late at SS, 0.70 early at FF) give
  +260.2 ps of setup from the SRAMs and +173.2 ps into them, and +127.1 ps of
  hold from them, and no SRAM path fails at those factors.
- Carried over: typical-only SRAM views, sampled DRC, no antenna rules.
