Release 1.5: revision B1, an in-flight count clear in the metal layers
======================================================================

Revision B1 is revision B's routed top with the in-flight count clear and
the ``REVISION`` register made from its spare cells (interface
specification, section In-flight count clear; specification, section
Revision B1). The change reconnects 36 spare cells of 7 of the top's 51
groups and moves 13 pins of revision B's cells onto their nets. Nothing is
added, removed, moved or resized, fill included, and the partition is
revision B's, byte for byte. The configuration is
``nhu_top_rev_b-count_clear``; the cells keep the names ``nhu_top`` and
``nhu_replica``. Slack is in ps, setup at SS and hold at FF.

The figures of this record come from the working tree's runs on commit
53fd6df and later (``b1_1.5``), whose routed DEF (sha256 7893ab264b1d) the
release run ``release_1.5`` built again from a fresh clone (section Release
run). Revision B's figures are those of run ``release_1.4`` (commit b7da297).

Results
-------

=========================================  =========================  =========================
Figure                                     Revision B                 Revision B1
                                           (``release_1.4``)          (``b1_1.5``)
=========================================  =========================  =========================
Top sign-off                               +90.1 / +8.0               +89.7 / +8.0
Top sign-off, shift                        +735.8 / +8.0              +735.6 / +8.0
Flat timing, func                          +46.6 / +6.8               +46.2 / +6.8
Flat timing, shift                         +730.1 / +6.8              +729.6 / +6.8
Top registers against partitions' mean,    +0.5 / -4.4                +0.8 / -4.3
SS / FF (flat)
Worst tap against partitions' mean         -9.5 at FF                 -9.6 at FF
                                           (``clk_core_tap_2``)       (``clk_core_tap_2``)
Insertion / skew, core_clk, SS             473.3 / 55.4               473.3 / 55.4
Insertion / skew, core_clk, FF             336.5 / 41.4               336.6 / 41.4
Cells added, removed, moved, resized       full implementation        0, 0, 0, 0
Nets rerouted                              full implementation        75 (ceiling 85)
Top wire length                            173,900 um                 175,135 um
Spare cells used, top                      0 of 714                   36 of 714, in 7 of 51 groups
Top scan chain shares, chains 0 to 7       224 224 223 223 223 223    224 224 223 224 223 223
                                           223 223                    224 223
Hold cells, partition / top                412 / 163                  412 / 163
SLVT, top                                  1.58%                      1.58%
Power, block (workload at the period)      302.743 mW                 302.743 mW
Leakage at SS, top's own cells             0.32277 mW                 0.32278 mW
Drop at 1.25 times peak, whole block       1.77% VDD, 1.93% VSS       1.77% VDD, 1.93% VSS
Lane inputs: cells beside the port buffer  0                          0
Timer correlation, judged paths            within 1.9 ps              within 1.9 ps
Sign-off                                   PASS                       PASS
=========================================  =========================  =========================

Power and leakage moved by less than 0.01%, within the 0.5% allowed. The
partition is revision B's own layout and run (``replica_rev_b_full``), so its
figures are revision B's.

Function
--------

The RTL patch (``eco/count_clear/rtl.patch``) registers the decoded clear
per epoch in a flop without reset and enters it through each count
register's synchronous reset term. The testbench patch adds the run
``+test=count_clear`` with nine cases and changes the released ``registers``
test in three places, because revision B1 reads ``0x0001`` at 0x0B where
the released bench expected zero, and a write to ``INFLIGHT1`` in that test
now meets an idle count of zero. All twelve runs of the patched bench pass at
1000 ps, and sign-off's bench, coverage and mutant checks pass on the
patched sources. Each B1 case, run alone on the release 1.1 RTL, fails
(``make b1-bench-released``):

::

    revision       fails: MISMATCH in cycle 2712: register 0b reads 0000, expected 0001 (mask ffff)
    lost_wait      fails: MISMATCH in cycle 8175: register 09 reads 0001, expected 0000 (mask ffff)
    lost_check     fails: MISMATCH in cycle 62898: the batches did not complete
    live_write     fails: MISMATCH in cycle 58200: the batches did not complete
    update_meet    fails: MISMATCH in cycle 8747: register 09 reads 0001, expected 0000 (mask ffff)
    early_clear    fails: MISMATCH in cycle 56159: the batches did not complete
    ring_cut       fails: MISMATCH in cycle 57992: the batches did not complete
    reset_clear    fails: MISMATCH in cycle 13609: register 09 reads 0001, expected 0000 (mask ffff)

Copies of the RTL with the clear one cycle early, the live epoch's clear not
ignored, the clear's update keeping its stamps and the underflow suppressed
in the clear's update each failed ``count_clear``. These were probes, not
kept as make targets. ``make model`` passes its 19 runs in 13 min 9 s, and
both early-clear copies stop at the ownership break (specification, section
Protocol model).

Mapping and trial route
-----------------------

The stages run on a copy of revision B's routed top: connect, the
equivalence gate, route and timing, each with its own database. The first
trial (``b1_trial1``) wired the mapping without a delay on the scan hop into
``spare_g12_flop``, whose clock arrives after that of
``u_sequencer.code_word[10]``: shift hold at FF into it was +3.9 ps, and the
design's worst hold at the stage's estimate fell from +8.4 to +3.9 ps. The
second (``b1_1.5``) puts ``spare_g12_buf`` on that hop, which gives +16.9 ps,
and is the released layout. Both trials passed the equivalence gate (16 s),
and the route left no DRC violation:

::

    b1 connect: 36 spares, 13 moved pins, 74 changed nets
    equivalence pass: nhu_top b1_1_connect equivalent to the RTL (exit 0, 16 s)
    b1 route: 74 changed nets, 75 nets with new wiring
    [INFO DRT-0199]   Number of violations = 0.
    worst slow setup 82.2 hold 35.2 failing_setup 0 failing_hold 0
    worst fast setup 285.4 hold 8.3 failing_setup 0 failing_hold 0

The one neighbour net that the router moved is ``_00895_``. Sign-off's frozen
check counts 75 rerouted nets, and the configuration's ceiling of 85 is
that count with ten for the router's choices. Each connection's slack, at
its spare's output, with the layout flow's extraction (setup at SS, hold at
FF); each was kept only with at least 30 ps of setup after the spare's own
delay:

==============  ========================================  ==========================  =======  =======
Cell            Role                                      Output                      Setup    Hold
==============  ========================================  ==========================  =======  =======
``g00_nand0``   address bits 7 and 6 both zero, low       ``b1_addr_76``              +264.6   +137.5
``g00_aoi``     address bits 5 and 4 both zero, low       ``b1_addr_54``              +268.9   +133.6
``g00_nor1``    address bits 7 to 4 zero                  ``b1_addr_high_zero``       +264.6   +133.6
``g00_nand1``   address bits 7 to 4 and 2 zero, low       ``b1_addr_bit2``            +264.6   +123.2
``g00_oai``     address 0x08 to 0x0B                      ``b1_addr_inflight``        +264.6   +117.8
``g12_aoi``     command bits 3 and 2 zero, low            ``b1_command_high``         +361.5   +106.1
``g12_nor1``    request valid, command below 4            ``b1_request``              +361.5   +106.1
``g12_nand1``   request to 0x08 to 0x0B, low              ``b1_request_inflight_n``   +264.6   +106.1
``g13_inv0``    command bit 0                             ``b1_command0``             +381.9   +110.6
``g13_aoi``     write command, low                        ``b1_write_n``              +381.9   +109.5
``g14_nor1``    write to 0x08 to 0x0B                     ``b1_write_inflight``       +264.6   +109.5
``g14_aoi``     write to INFLIGHT0 or INFLIGHT1, low      ``b1_write_count_n``        +264.6   +97.0
``g46_inv0``    live epoch                                ``b1_epoch``                +634.2   +79.2
``g46_nand0``   address bit 0 low and epoch 1, low        ``b1_select0_n``            +634.2   +69.8
``g46_oai``     clear request of epoch 0                  ``b1_clear_request0``       +364.6   +69.8
``g46_inv1``    address bit 0                             ``b1_address0``             +447.0   +144.2
``g46_aoi``     address bit 0 high and epoch 0, low       ``b1_select1_n``            +447.0   +113.5
``g46_nor0``    clear request of epoch 1                  ``b1_clear_request1``       +264.6   +113.5
``g13_inv1``    command bit 1                             ``b1_command1``             +547.0   +103.5
``g13_nand1``   read command, low                         ``b1_read_n``               +547.0   +103.5
``g12_nor0``    read of 0x08 to 0x0B                      ``b1_read_inflight``        +434.1   +103.5
``g14_inv1``    address bit 1                             ``b1_address1``             +575.3   +98.5
``g14_nand1``   address bits 1 and 0 high, low            ``b1_revision_address_n``   +454.2   +98.5
``g12_nand0``   read out of reset, low                    ``b1_revision_read_n``      +434.1   +103.5
``g12_inv1``    read data bit 0 as released, low          ``b1_read_data0_n``         +209.9   +104.3
``g12_oai``     read data bit 0 with REVISION             ``b1_read_data0``           +209.9   +98.5
``g46_flop``    clear strobe of epoch 0, low              ``b1_clear0_n``             +411.2   +56.5
``g12_buf``     scan delay ahead of the epoch 1 strobe    ``b1_scan_delay1``          +782.7   +16.9
``g12_flop``    clear strobe of epoch 1, low              ``b1_clear1_n``             +523.3   +39.4
``g46_nand1``   core reset or clear of epoch 0            ``b1_reset0``               +316.6   +130.8
``g01_inv1``    count 0 out of reset                      ``b1_reset_n0``             +393.4   +133.2
``g01_nand1``   count 0 underflow select                  ``b1_underflow_keep0``      +393.4   +91.6
``g01_aoi``     core reset or clear of epoch 1            ``b1_reset1``               +375.1   +102.2
``g01_inv0``    count 1 out of reset                      ``b1_reset_n1``             +375.1   +102.2
``g25_inv1``    count 1 underflow                         ``b1_underflow1``           +369.1   +113.1
``g25_aoi``     count 1 underflow select                  ``b1_underflow_keep1``      +369.1   +102.2
==============  ========================================  ==========================  =======  =======

The setup into the strobe flops' D pins is +364.6 ps (``g46_flop``) and
+264.6 ps (``g12_flop``); shift hold into their SI pins is +89.8 and
+16.9 ps.

.. image:: nhu_top_rev_b1_change.png
   :alt: South-west corner of revision B1's routed top with the used spare cells and the change's nets highlighted

.. image:: nhu_top_rev_b1_spares.png
   :alt: Routed top of revision B1 with its spare groups highlighted

Checks
------

``make rev-b1-checks`` passes on B1's top: both floorplan checks (the top's
chains 224 224 223 224 223 223 224 223 and 313), the routed partition
netlist equal to its RTL, scan shift through every chain of both levels, the
four-state run, flat timing with revision B's targets, the SLVT share, the
drop maps, the lane input check, hold cells by class and both spare checks.
The spare check with the mapping lists the 36 used cells and finds every
other spare tied, unloaded and in place. ``make timer-correlation-rev-b1``
passes, with every judged path within 1.9 ps of sign-off.

Bad inputs seen to fail: the spare check's three mapping cases in
``tests/cases`` (a used spare missing from the table, a table row whose
spare is not connected, an unused spare loaded), which ``make ci`` runs; the
chain trace with ``CHAIN_SPARES`` empty on B1's top (``spare flop
spare_g46_flop is on chain 3``) and naming a spare that no chain passes
(``spare flop spare_g00_flop is on no chain``); the top's floorplan check
with ``CHAIN_SPARES`` empty on B1's top (``chain 3 passes spare
spare_g46_flop``).

Release run
-----------

Run ``release_1.5``: ``make signoff SIGNOFF_RECORD=--release`` from a fresh
clone of commit ec664a7, with an empty build folder and an empty home
folder, from 06:15:51 to 08:25:05 UTC (129 minutes on 15 cores, while the
timer correlation and one CI rehearsal ran beside it). It built every level
from its sources, gave SIGNOFF PASS for all eight configurations and passed
every project check, and the B1 cases failed on the release 1.1 RTL as they
must:

::

    SIGNOFF PASS nhu_replica: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS nhu_top-underflow_block: 30 passed; not applicable: lock, antenna, rebuilt, faults
    SIGNOFF PASS nhu_replica_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhu_top_1200: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS nhu_replica_rev_b: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhu_top_rev_b: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS nhu_top_rev_b-count_clear: 30 passed; not applicable: lock, antenna, rebuilt, faults
    grade-checks on grade: PASS
    grade-checks on rev_b: PASS
    grade-checks on rev_b1: PASS

The eight routed DEF files of the release run, by sha256:

==============================  ============  ==========================================
Level                           DEF           Against release 1.4
==============================  ============  ==========================================
``nhu_replica``                 2b9ef89e7498  equal
``nhu_top``                     c3ee721c468c  equal
``nhu_top-underflow_block``     c990ca30689e  equal
``nhu_replica_1200``            9ab030c7916a  equal
``nhu_top_1200``                94a3ed2cdb81  equal
``nhu_replica_rev_b``           62cff984704c  equal
``nhu_top_rev_b``               212d3be0586d  equal
``nhu_top_rev_b-count_clear``   7893ab264b1d  equal to the working tree's run ``b1_1.5``
==============================  ============  ==========================================

Its sign-off figures of revision B1 equal those of the working tree's run
(setup +89.7 ps, hold +8.0 ps, 75 nets rerouted), and the drop maps that it
drew are byte for byte those committed. The equivalence gate passed in the
release run in 17 s.

The run did not start in the first half hour of its session. It started 75
minutes in, after revision B1's sources, stages, sign-off configuration and
checks had been written and had passed in the working tree in that session.
Its wall time of 129 minutes met the budget of about two hours (127 minutes
in the plan) within two minutes.

Failed and not run
------------------

- The first whole sign-off run of revision B1 (``b1_signoff_try1``) was made
  before the testbench patch and failed its bench, gate simulation,
  coverage and mutant checks: the released ``registers`` test read
  ``REVISION`` as 0x0001 where it expected zero. Its frozen, equivalence,
  RTL, goal, slack, DRC and LVS checks passed on the same layout.
- The first trial (``b1_trial1``) kept +3.9 ps of shift hold into
  ``spare_g12_flop`` at the layout flow's estimate, under the 5 ps target,
  and was replaced by the mapping with ``spare_g12_buf``.
- The protocol models give a lost report no core reset, parity error or
  underflow to meet, and never write the live epoch's ``INFLIGHT``
  register. The testbench covers both.
- The testbench's drain check case pauses traffic for a moment before the
  stall, and its core reset case cannot tell a clear on its way from the
  reset's own clear. The copies of the RTL with a broken clear were probes
  and are not kept as targets.
- Not run: the hand-off's SDC, Liberty and label bad inputs on the rev_b1
  set, and the partition's path-by-path correlation again (the partition is
  revision B's, whose correlation stands).

Hand-off
--------

In the same clone, brought to commit 0ac8cd8 (the hand-off's rules of the
rev_b1 set; no layout input changed), ``make handoff`` built the sets of
release 1.1, the grade and revision B from 08:26:40 UTC and stopped in the
rev_b1 set: its drop check found the committed drop maps newer than the
summary of the run that drew them, because the pull had written the
committed copies (byte for byte those that the release run drew) after the
run. With the release run's own files put back, ``make handoff-rev-b1``
built the set from 08:38:05 to 08:42:50 UTC with every check passing. Its
manifest names revision B1 (release 1.5) and commit 0ac8cd8 with a clean
tree, and lists the masks that the change needs:

::

    masks nhu_top: 47 layers compared by XOR in 40 um tiles, 12 differ, 35 equal
    masks nhu_top: changed masks V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    masks nhu_top: PASS in 183 s

Every layer below M1, and M1, V7, M8, V8 and M9, is equal to revision B's.
The top's SS Liberty view reads the ports within 8.2 ps of flat timing, as
revision B's does:

::

    check           ports  worst gap  untimed
    input setup       256       -8.2        0
    input hold        256        7.3        0
    output setup     1459       -1.5        0
    output hold      1459       -1.0        0

The mask check fails on its bad input, revision B's GDS with one Active
shape added (``make handoff-check-masks HANDOFF_SET=rev_b1
HANDOFF_MASKS_EDIT=tests/cases/handoff_masks_added_active.py``: ``FAIL layer
11/0 Active drawing differs from the base and is not a metal or via layer
from M1 up``), on release 1.1's top against revision B's (eleven layers
below M1 or off the metal stack), and on revision B's GDS against itself
(``no layer differs from the base``).
