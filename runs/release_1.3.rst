Release 1.3
===========

Release 1.3 is the 1.2 GHz grade's layouts of record *Release 1.3: clock
balance and hold recovery* (run ``recovery_1.3``, flow of commit fe9455c),
built and signed off again in release mode from a fresh clone, with the
hand-off sets that now ship the parasitics that sign-off timed. Releases 1.0
and 1.1 are built and signed off beside it, unchanged. Run ``release_1.3``
is this record's run.

Commits
-------

- ``make signoff`` ran on commit 8f48773, which only empties
  ``signoff/pending`` (release mode admits no open row; the rows it held were
  the release mode runs of both grade levels, the whole grade checks, the
  timer correlation and the hand-off set of release 1.3, all answered below).
- ``make handoff`` ran on commit eb7c6cc, checked out in the same clone after
  ``make signoff`` had finished. From 8f48773 to eb7c6cc only hand-off
  scripts, a check script and documents change: ``tools/handoff.mk``,
  ``scripts/handoff_parasitics.py``, ``tests/cases/handoff_def_moved_cell.py``
  (hand-off parasitics, record *Hand-off of the 1.2 GHz grade*),
  ``scripts/correlation.mk`` (the timer correlation's shift sessions, not
  run by either target), ``doc/integration.rst`` and ``tools/README.rst``.
  No layout was rebuilt: no GDS or DEF in the clone changed date during
  ``make handoff``. Make ran the ECO top's view target ``eco-views``, which
  ``make signoff`` does not build and which the release 1.1 set needs.

Commands
--------

::

    git clone <repository> nhu && cd nhu          # commit 8f48773, an empty build/ folder
    env -i HOME=<empty folder> PATH=$PATH PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
      make signoff SIGNOFF_RECORD=--release
    git checkout eb7c6cc
    env -i HOME=<empty folder> PATH=$PATH PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
      make handoff
    env -i HOME=<empty folder> PATH=$PATH PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
      make image-small-top-1200 image-routed-replica-1200

The machine had 15 cores. The sign-off runs used 8 threads, the partitions'
flows 8, the tops' flows and the ECO stages 4, the hand-off 4 a session.

=======================================================  ==========  ===========
Step                                                     Exit code   Wall time
=======================================================  ==========  ===========
``make signoff`` (commit 8f48773)                        0           80 min 16 s
``make handoff`` (commit eb7c6cc)                        0           2 min 44 s
``make image-small-top-1200 image-routed-replica-1200``  0           not timed
=======================================================  ==========  ===========

Verdicts
--------

Lines of the run::

    SIGNOFF PASS nhu_replica: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS nhu_top-underflow_block: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS nhu_replica_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhu_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    grade-checks on grade: PASS

Each report has ``release`` true. The ``record`` item passed at every level
against the committed ``runs/signoff.csv`` (all 18 items of each partition and 19 of each top), and
every figure of both grade reports equals that of the working tree's sign-off
runs of ``recovery_1.3`` except the simulator's wall time. The floorplan
checks passed on the routed databases of release 1.0, the project checks on
the released top and on the ECO's top, every release 1.1 case failed on the
released RTL (``eco-bench-released``), and ``make grade-checks`` passed on the
grade: both floorplan checks (partition 53.03% of the core, chains 356 to
355; top chains 224 to 223 and 313), the routed partition netlist equal to
its RTL (the checker's verdict equivalent), scan shift through every chain of
both levels (partition 8 chains of 355 or 356, top 9 chains of 1,643 to 1,648
and 313 through the partitions), the four-state run, flat timing, the SLVT
share, the drop maps, the lane input check and the hold cells by class.

All five routed DEF files are byte for byte those of the working tree
(``recovery_1.3`` for the grade, and releases 1.0 and 1.1 for the others);
the grade's have sha256 9ab030c7916a (partition) and 94a3ed2cdb81 (top).

Figures
-------

Slack in ps, setup at SS and hold at FF. Release 1.2 is run ``speed_1200``
with its release run ``release_1.2``; ``recovery_1.3`` is the working tree's
run on the same layouts as this one.

=========================================  =========================  =========================  =========================
Figure                                     Release 1.2                ``recovery_1.3``           ``release_1.3``
=========================================  =========================  =========================  =========================
Partition sign-off                         +14.8 / +9.4               +41.5 / +5.7               +41.5 / +5.7
Top sign-off                               +2.9 / +5.2                +39.4 / +5.5               +39.4 / +5.5
Flat timing, func                          +1.5 / +11.1               +37.8 / +6.2               +37.8 / +6.2
Flat timing, shift                         not recorded / +11.1       796.8 / +6.2               796.8 / +6.2
Top registers against partitions' mean,    +20.3 / -17.4              -2.1 / -3.9                -2.1 / -3.9
SS / FF (flat)
Insertion / skew, core_clk, SS             465 / 60                   436 / 54                   435.6 / 53.6
Insertion / skew, core_clk, FF             319 / 61                   311 / 40                   310.7 / 40.4
Insertion / skew, ring_clk, SS / FF        not recorded               not recorded               126.3 / 12.2, 78.4 / 11.1
Hold cells, partition / top                3,384 / 6,152              354 / 412                  354 / 412
SLVT, partition / top / block              2.28% / 8.21% / 3.57%      2.43% / 12.02% / 4.20%     2.43% / 12.02% / 4.20%
SLVT cells at the top                      1,312                      1,237                      1,237
Cells, partition / top's own               14,446 / 15,987            11,400 / 10,287            11,400 / 10,287
Partition utilization                      54.08%                     53.03%                     53.03%
Power at 833 ps, block / partition         363.0 / 84.0 mW            362.2 / 83.9 mW            362.2 / 83.9 mW
Drop at peak, top / partition (sign-off)   1.54% / 0.31%              1.54% / 0.31%              1.54% / 0.31%
Drop at 1.25 times peak, whole block       2.12% VDD, 2.31% VSS       not drawn                  2.21% VDD, 2.31% VSS
Drop at 1.25 times peak, top / partition   not recorded               not drawn                  1.83% / 0.38% VDD,
                                                                                                 1.92% / 0.38% VSS
Lane inputs: cells beside the port buffer  0                          not run                    0; path 14.6 ps at FF
                                                                                                 (shortest), 37.2 ps at
                                                                                                 SS (longest)
Timer correlation, judged setup            within 3.0 ps              within 0.3 ps              as ``recovery_1.3``,
                                                                                                 same DEF files
Throughput, latency                        8.000, 8 cycles            8.000, 8 cycles            8.000, 8 cycles
Pins and outline                           release 1.0's              release 1.0's              release 1.0's
=========================================  =========================  =========================  =========================

Releases 1.0 and 1.1 met their figures again: ``nhu_replica`` +83.6 / +2.8
ps, ``nhu_top`` +91.8 / +8.2 ps, ``nhu_top-underflow_block`` +91.7 / +8.5
ps, drop 1.77% VDD and 1.93% VSS whole at 1.25 times peak, SLVT 2.34% of the
block.

What moved, against release 1.2, is explained in record *Release 1.3: clock
balance and hold recovery*, with one figure that was not drawn there: the
whole block's VDD drop at 1.25 times peak rose from 2.12% to 2.21%. Sign-off
gives the worst rail of each level, which is VSS at the top and stays at
1.54% at peak. The top's worst VDD point now lies at
``clkbuf_0_clk_core_tap_0_out`` (57.0, 73.4 um), the root buffer of the
clock tap that release 1.3 hangs on the trunk run into ``u_replica0``, with
9.2 mV at peak. Its neighbours are fill cells, so the buffer's own current
sets the point. The block stays below the limit of 3% per rail. Nothing
moved between ``recovery_1.3`` and this run.

Hold cells by class (``make hold-cells``, in the grade checks), equal to
``recovery_1.3``:

===================  =========  =======  ==============================
Class                Partition  Top      Top's median slack at FF (ps)
===================  =========  =======  ==============================
Scan hops            36         16       16.0
Update trunk         129        0        -
Lane inputs          130        0        -
Retire inputs        0          26       6.7
SRAM pins            50         268      41.2
Other                9          102      30.8
Total                354        412
===================  =========  =======  ==============================

Timer correlation
-----------------

``make timer-correlation-1200`` ran on the working tree's databases of
``recovery_1.3`` (run ``timer_correlation_1.3``, record *Timer
correlation*), whose routed DEF files are byte for byte those of this run
and whose sign-off runs gave the same figures. Every judged path agreed
within 0.3 ps of sign-off. It was not run again inside the release clone.

Hand-off
--------

``make handoff`` built both sets. Both manifests name commit eb7c6cc with
the tree dirty in 4 paths: the release run itself draws the grade's drop
maps into ``runs/`` (``make grade-checks``), and those four pictures differed
from the committed ones of release 1.2 until this record committed them. The
grade's manifest reads ``grade 1.2 GHz, release 1.3, core_clk period 833 ps
as in its 6 functional SDC files``; release 1.1's reads ``grade 1.0 GHz,
release 1.1``.

=========================================  ===============================================  ===============================================
Check                                      1.2 GHz set                                      1.0 GHz set (release 1.1)
=========================================  ===============================================  ===============================================
Parasitics from sign-off, tied by DEF      partition 9ab030c7916a, top 94a3ed2cdb81;        partition 2b9ef89e7498, top c990ca30689e;
checksum; flow's SPEF over sign-off's      median 1.110 and 1.106, total 1.059 and 1.080    median 1.120 and 1.132, total 1.061 and 1.079
SDC by mode and corner, 24 sessions        pass                                             pass
Read-back of views, levels and both GDS    pass; 596 and 1,719 signal pins in LEF and       pass
                                           Liberty
Abstracts against their databases and      pass: 598 and 1,721 pins, outlines 122.472 by    pass: own databases; top also release 1.0's
release 1.0's                              159.3 and 604 by 201.5 um, equal to release 1.0
Top's SS Liberty against flat timing       pass: worst gaps -8.2 / +7.2 ps (inputs),        pass: -5.8 / +5.4 ps (inputs), -2.1 / -0.8 ps
(10 ps)                                    -1.3 / -0.7 ps (outputs)                         (outputs)
Partition in the merged GDS                pass: 39 layers, 230,495 labels, 0 differ        pass: 39 layers, 242,316 labels, 0 differ
Drop maps and tiles                        pass: sign-off analysed the set's layouts        pass
=========================================  ===============================================  ===============================================

The read-back at FF times ``scan_out[0]`` at -0.5 ps of hold with the
hand-off's numeric SDC, against +5.5 ps at sign-off (record *Hand-off of the
1.2 GHz grade*, section Release 1.3: sign-off's parasitics); the read-back
reports this figure and does not judge it.

Pictures
--------

``runs/nhu_top_1200.png`` and ``runs/nhu_replica_1200_routed.png`` were drawn
from the release clone's routed databases (``make image-small-top-1200
image-routed-replica-1200``), and ``runs/checks_1200_ir_*.png`` by its
``make grade-checks``. The 1.0 GHz drop maps came out equal to the committed
ones.

CI
--

``.ci/run`` ran in a fresh clone of commit 63e3e12 (this record's first
commit) with an empty build folder and an empty home folder and passed in
11 min 45 s. ``.ci/run`` and the Makefile did not change in release 1.3's
last commits; the included ``tools/handoff.mk`` and
``scripts/correlation.mk`` did, and this run parsed and ran them.

What was not run
----------------

The grade's power at 1.0 GHz was not run. DRC runs on sampled windows, and
the kit has no antenna rules. The SRAM views are typical only, and the listing of SRAM paths with the
kit's TT-to-SS factor of 1.42, made on release 1.2's layouts, was not made
again. The timer
correlation ran on the working tree's copies of these layouts, not in the
clone.
