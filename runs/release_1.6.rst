Release 1.6: the four-bank derivative
=====================================

Release 1.6 adds the four-bank derivative of revision B1 (``nhu_replica_b4``,
``nhu_top_b4``) as a second product of the 1.0 GHz block. Each table is
split into four banks on 24 ``fakeram7_128x64`` macros a partition, each
SRAM wrapper clocks its macros through its own clock gate, ``REVISION``
reads 0x0100, the latency stays 8 cycles and ``LANE_CREDITS`` 5, and the die
is 604 by 205.28 um (specification, section Four-bank derivative). Power is
now timed over the workload's full-offer window in every configuration.
Revision B1, revision B, release 1.1 and the 1.2 GHz grade stay built and
signed off from the same sources. Slack is in ps, setup at SS and hold at
FF.

The figures of this record come from the release run ``release_1.6``
(section Release run), from a fresh clone of commit a409aab, whose layouts
are those of the closure run ``b4_close4`` (commit d466e02, record
*Four-bank derivative: closure*). The first pass is run ``b4_pass3``
(commit f0f6fbf, record *Four-bank derivative: first full pass and RTL
freeze*), and revision B1's figures come from ``release_1.5`` and, at the
window, ``window_1.6``.

Results
-------

=================================================  ===================  ===================  ===================
Figure                                             Revision B1          First pass           Release 1.6
                                                                        (``b4_pass3``)       (``release_1.6``)
=================================================  ===================  ===================  ===================
Partition sign-off, func                           +46.4 / +5.7         +87.3 / +5.1         +76.1 / +6.7
Partition sign-off, shift                          not split            +7531.0 / +5.2       +7534.1 / +6.7
Top sign-off, func                                 +89.7 / +8.0         +91.9 / +6.8         +92.9 / +6.6
Top sign-off, shift                                +735.6 / +8.0        +734.0 / +6.8        +735.2 / +6.6
Flat timing, func                                  +46.2 / +6.8         +66.0 / +6.4         +59.9 / +7.6
Flat timing, shift                                 +729.6 / +6.8        +732.4 / +6.4        +732.6 / +7.6
``core_clk`` insertion / skew, SS                  473.3 / 55.4         432.8 / 45.0         432.6 / 86.4
``core_clk`` insertion / skew, FF                  336.6 / 41.4         311.0 / 35.6         309.7 / 67.3
Top registers against the partitions, SS / FF      +0.8 / -4.3          -0.5 / -0.6          -6.7 / -7.2
Worst tap against the partitions                   -9.6 at FF           within 4.0           -8.0 at SS
Partition power at the window                      72.5 mW              58.8 mW, whole run   75.2 mW
Block power at the window                          312.4 mW             257.3 mW, whole run  323.5 mW
Partition drop at that power                       0.258%               0.173%               0.297%
Top drop at that power, VSS                        1.330%               1.03%                1.32%
Whole drop at 1.25 times, VDD / VSS                1.82% / 1.98%        1.51% / 1.51%        1.77% / 2.02%
Partition outline (um)                             122.472 by 159.3     122.472 by 163.08    122.472 by 163.08
Die (um)                                           604 by 201.5         604 by 205.28        604 by 205.28
Partition utilization, routed                      53.29%               54.15%               54.03%
Hold cells, partition / top                        412 / 163            526 / 284            186 / 262
SLVT, partition / top / block                      1.73 / 1.58 / 1.70%  2.60 / 1.37 / 2.39%  2.72 / 1.41 / 2.49%
SRAM paths at the 1.42 factor, from / into         +260.2 / +173.2      +121.0 / +139.1      +164.6 / +122.1
Latency, lookups per cycle without conflicts       8, 8.000             8, 8.000             8, 8.000
Random traffic, lookups per cycle                  5.685                6.605                6.605
Sign-off, both levels                              PASS, release mode   PASS                 PASS, release mode
=================================================  ===================  ===================  ===================

Revision B1's timing, insertion, taps and SLVT come from ``release_1.4`` and
``release_1.5``, its power and drop at the window from ``window_1.6``
(configurations of commit 3f9a1f6), and its partition is revision B's. The
first pass averaged power over the whole workload run. The derivative's
random-traffic figure comes from ``b4_pass3`` on the same RTL, and every
other figure of the last column from the release run's sign-off and
``make b4-checks``, which equal those of ``b4_close4``.

Closure by class
----------------

The record *Four-bank derivative: closure* gives the causes and the trials.
In short, by run:

======================  ==========================================================  ==========
Run                     Step                                                        Kept
======================  ==========================================================  ==========
``b4_close1``           Routed repair sizes each earlier hold cell from the routed  top only
                        need, keeping 8 ps. Partition SRAM pins stay at 25.8 ps
                        median, top SRAM pins fall from 38.0 to 13.6 ps
``b4_close2``           Wrapper gates' clock pins moved up to the tree's trunk.     no
                        SRAM-pin class gone, register mean 67 ps later at SS
``b4_close3``           One clock buffer per SRAM column on the root net, among     no
                        the column's gates. Register mean 17 ps later at SS
``b4_close4``           The column buffers beside the root buffer, SRAMs 25 ps at   yes
                        FF ahead of the register mean, mends aimed at 6.5 ps
======================  ==========================================================  ==========

After ``b4_close4`` the partition has no delay cell on an SRAM pin, every
class's median is within 20 ps, and the partition's sign-off hold is +6.7
ps in both modes, where the first pass left +5.1 ps.

Release run
-----------

Run ``release_1.6``: ``make signoff SIGNOFF_RECORD=--release`` from a fresh
clone of commit a409aab, with an empty build folder and an empty home folder,
started as the session's first action at 06:00:36 UTC and finished at
08:56:15 UTC (2 h 55 min on 15 cores; six early sign-off runs of about a
minute each ran beside it). It built every level from its sources, ran the
sign-off command on all ten configurations and every project check. Nine
configurations gave SIGNOFF PASS. Release 1.0's top failed on its drop alone,
as run ``window_1.6`` had found, so ``make signoff`` ended with status 2:

::

    SIGNOFF PASS nhu_replica: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL nhu_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS nhu_top-underflow_block: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS nhu_replica_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhu_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS nhu_replica_rev_b: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhu_top_rev_b: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS nhu_top_rev_b-count_clear: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS nhu_replica_b4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhu_top_b4: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

    FAIL  ir           1 of 2 items passed, 407 s
            fail drop/VSS: 1.901 % (at most 1.9), 12 mV at hold8319 (252.207, 201.15) [open: release 1.0's routed top, ...

Every project check passed: both floorplan checks, scan shift, four-state,
flat timing, the SLVT share and the drop maps of every top, the release 1.1
and revision B1 cases on the RTL before each change, ``eco-checks``,
``grade-checks``, ``rev-b-checks``, ``rev-b1-checks``, ``b4-checks`` and
``handoff-cases`` on the rev_b1 and b4 sets:

::

    grade-checks on grade: PASS
    grade-checks on rev_b: PASS
    grade-checks on rev_b1: PASS
    grade-checks on b4: PASS
    handoff-cases on rev_b1: PASS, good inputs pass and 11 bad inputs fail as they must
    handoff-cases on b4: PASS, good inputs pass and 10 bad inputs fail as they must

The ten routed DEF files of the release run, by sha256:

==============================  ============  ==========================================
Level                           DEF           Against
==============================  ============  ==========================================
``nhu_replica``                 2b9ef89e7498  equal to release 1.5
``nhu_top``                     c3ee721c468c  equal to release 1.5
``nhu_top-underflow_block``     c990ca30689e  equal to release 1.5
``nhu_replica_1200``            9ab030c7916a  equal to release 1.5
``nhu_top_1200``                94a3ed2cdb81  equal to release 1.5
``nhu_replica_rev_b``           62cff984704c  equal to release 1.5
``nhu_top_rev_b``               212d3be0586d  equal to release 1.5
``nhu_top_rev_b-count_clear``   7893ab264b1d  equal to release 1.5
``nhu_replica_b4``              ef3405324aef  equal to the working tree's ``b4_close4``
``nhu_top_b4``                  8e9ef9d873f7  equal to the working tree's ``b4_close4``
==============================  ============  ==========================================

Every sign-off figure of the derivative equals that of ``b4_close4``
(partition +76.1 / +6.7 ps, 75.18 mW, drop 0.297%; top +92.9 / +6.6 ps,
323.5 mW, drop 1.322%), and every figure of the released
configurations equals that of ``window_1.6`` to the precision that sign-off
prints. The drop maps that
the run drew are byte for byte those committed. Whole-block drop at 1.25
times the window's power, from the project's drop maps of the run:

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

Release 1.0's top (``nhu_top``) is kept as released, as the power window's
rule for released layouts requires. Its miss (1.901% against 1.9% on VSS)
is the one row of ``signoff/pending``, so ``signoff/pending`` was not
emptied for the run, and release 1.0 is not signed off at the window.
Release 1.1, which carries the same partition and the same top with its
ECO, passes at 1.861%.

Hand-off
--------

In the same clone, straight after the run, ``make handoff`` built all five
sets from 08:56:15 to 09:06:05 UTC (9 min 49 s) with every check passing.
Each manifest names commit a409aab with a clean tree. The derivative's set
``build/handoff_b4`` names the four-bank derivative, and its top's SS
Liberty view times every port path within 2.1 ps of flat timing:

::

    # grade 1.0 GHz, four-bank derivative (nhu_replica_b4 and nhu_top_b4, for release 1.6), core_clk period 1000 ps as in its 6 functional SDC files
    check           ports  worst gap  untimed
    input setup       256       -2.0        0
    input hold        256        2.1        0
    output setup     1459       -1.5        0
    output hold      1459       -0.9        0
    port-timing: PASS

Revision B1's set again lists V1 to V6 and M2 to M7 as the masks changed
from revision B (``masks nhu_top: PASS in 163 s``). Release 1.0's set is
built on release 1.1's top, which passes at the window.

Timer correlation of the derivative
-----------------------------------

In ``b4_close4`` the layout's timer read the hold at FF of
``gen_lane[0].u_lane.credits_used[2]`` from ``lane_req_valid[0]`` as 46.1 ps
in every setup, against 38.7 ps in sign-off. The path was timed again on the
release run's partition in two sessions of the layout tool that differ only
in the libraries loaded: both corners, as the flow and the correlation load
them, and the FF libraries alone. Every cell delay on the path agrees within
0.15 ps but one, ``_12751_`` (``XNOR2xp5_ASAP7_75t_R``):

==========================  ==================  ==================
Figure at FF                Both corners        FF libraries alone
==========================  ==================  ==================
``_12751_`` B to Y          14.30 ps            7.28 ps
``_18799_`` A to Y          14.48 ps            14.34 ps
Path hold slack, change     reference           -7.16 ps
==========================  ==================  ==================

The kit's FF library of the RVT simple cells is a later revision than its SS
library. For six cells (``XOR2xp5``, ``XOR2x1``, ``XOR2x2``, ``XNOR2xp5``,
``XNOR2x1`` and ``XNOR2x2``, RVT) it adds an unconditional non-unate arc
from each input to ``Y`` beside the conditional arcs that both revisions
have. With both corners in one session the layout tool links each cell to its
SS view and drops the FF arcs that the SS cell lacks, so at FF those cells are
timed on the conditional arcs alone, about 7 ps slower. Sign-off reads the FF
libraries on their own. The 7.16 ps accounts for the 7.4 ps gap. The
derivative's other judged paths agree within 2.5 ps. The flow's timing setup
loads both corners in one session too, so its hold repair at FF sees the same
optimistic delays, so a hold miss through those cells can first appear at
sign-off. Sign-off's hold of +6.7 ps in both modes holds on the released
layouts. Timing the FF corner in a session of its own, or keeping the six
RVT cells out of the flow, is the fix for the next layout, and the check
stays failing until then.

Failed and not run
------------------

- Release 1.0's top fails sign-off's drop check at the window in release
  mode (above). Its layout was not changed, and no attempt at it was made.
- ``make timer-correlation-b4`` was not run again. It failed in
  ``b4_close4`` at one partition endpoint (section Timer correlation of the
  derivative).
- The random-traffic comparison (``make b4-random``) runs in CI, not in
  ``make signoff``, and was not run in the release clone. Its figure is that
  of ``b4_pass3``, on the same RTL.
- ``make model`` is outside both and was not run.
