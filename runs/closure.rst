Closure against the frozen outline
==================================

The locked limits of both levels now hold the frozen outline as a goal on
``die_area_um2``: at most 19,510 um2 for ``nhu_replica`` and 121,706 um2 for
``nhu_top``. With the goal in place, the goals item applies at both levels
and passes. The layouts are those of run ``freeze``: no RTL, constraint or
layout script changed, and the rebuilt databases are the same.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone with an empty
``build/`` and an empty home folder at commit 3a869fe, which holds all the
work below (run ``release_1.0``, recorded in *Release 1.0*). It rebuilt
both levels, ran the sign-off command on each, the floorplan checks on both
routed databases and the project's checks, and exited 0 after 26 minutes::

    SIGNOFF PASS nhu_replica: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nhu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  goals        1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s

The recorded figures equal those of ``freeze`` in every row of
``runs/signoff.csv``, so the file did not change.

=====================================  ==============  =================
Figure                                 ``freeze``      ``release_1.0``
=====================================  ==============  =================
Partition checks passed                27              28 (with goals)
Top checks passed                      29              29 (with goals)
Partition die area, goal 19,510 um2    not judged      19,509.79 um2
Top die area, goal 121,706 um2         not judged      121,706 um2
Partition setup, SS / hold, FF         +83.6 / +2.8    +83.6 / +2.8
Top setup, SS / hold, FF               +91.8 / +8.2    +91.8 / +8.2
Flat setup, SS / hold, FF              +73.9 / +12.9   +73.9 / +12.9
Partition mutants, all / control       29/30, 17/20    30/30, 19/20
Top mutants, all / control             29/30, 20/20    29/30, 20/20
=====================================  ==============  =================

Slack is in ps. The ``record`` item is not applicable in a run that writes
the record. The whole runs of both levels in the working tree just before, without
``--record`` and on the same layouts, passed it (29 checks for the partition
and 30 for the top).

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of each level, in
either mode, listed by ``scripts/worst_paths.py`` from the sign-off reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``) and from the logs of
``make flat-timing``. A path that reaches a partition's pin at the top is
timed against the partition's Liberty view.

Partition, setup at SS (all in ``func``):

=======  ========  =================================================================
Slack    Class     Path
=======  ========  =================================================================
83.6     port      ``lane_req_valid[0]`` to the clock gate of spare entry 3 of lane 0
85.2     port      ``lane_req_valid[0]`` to the clock gate of spare entry 1
91.2     port      ``lane_req_valid[0]`` to the clock gate of spare entry 0
91.3     port      ``lane_req_valid[0]`` to the clock gate of spare entry 2
95.8     port      ``lane_req_valid[0]`` to ``spare_count[1]`` of the same queue
=======  ========  =================================================================

Partition, hold at FF (all in ``func``):

=======  ==================  ==========================================================
Slack    Class               Path
=======  ==================  ==========================================================
2.8      scan hop, port      ``scan_in[1]`` to ``rdbk_address[2]`` (``SI``)
9.5      scan hop, port      ``scan_in[0]`` to ``u_upd_word_stage.data_out[45]`` (``SI``)
12.4     port                ``upd_word[53]`` to ``u_upd_word_stage.data_out[53]``
12.6     port                ``upd_word[39]`` to ``u_upd_word_stage.data_out[39]``
12.8     port                ``upd_word[49]`` to ``u_upd_word_stage.data_out[49]``
=======  ==================  ==========================================================

Top, setup at SS (all in ``func``):

=======  ===============  =======================================================
Slack    Class            Path
=======  ===============  =======================================================
91.8     partition pin    ``lane_req_valid[2]`` to ``u_replica1``
92.6     partition pin    ``lane_req_valid[4]`` to ``u_replica2``
93.3     partition pin    ``lane_req_valid[5]`` to ``u_replica2``
93.5     partition pin    ``lane_req_valid[6]`` to ``u_replica3``
93.6     partition pin    ``lane_req_valid[0]`` to ``u_replica0``
=======  ===============  =======================================================

Top, hold at FF (all in ``func``):

=======  ===============  ==========================================================================
Slack    Class            Path
=======  ===============  ==========================================================================
8.2      partition pin    ``u_update_trunk.u_bank0.out_word[40]`` to ``u_replica0``
8.7      partition pin    ``u_update_trunk.u_bank0.out_word[5]`` to ``u_replica0``
11.4     partition pin    ``u_update_trunk.u_bank0.out_word[46]`` to ``u_replica0``
12.8     port             ``retire_valid[4]`` to ``u_drain_tracker.event_retire_valid[4]``
13.0     scan hop         ``u_update_trunk.u_bank2.chain_data_out[8]`` to ``chain_data_out[7]``
=======  ===============  ==========================================================================

Flat, setup at SS (all in ``func``):

=======  ========  ==========================================================================
Slack    Class     Path
=======  ========  ==========================================================================
73.9     port      ``lane_req_valid[4]`` to the clock gate of spare entry 3, lane 0 of ``u_replica2``
74.3     port      ``lane_req_valid[4]`` to ``spare_count[1]`` of that queue
74.4     port      ``lane_req_valid[5]`` to ``ready_q`` of lane 1 of ``u_replica2``
74.6     port      ``lane_req_valid[5]`` to the clock gate of spare entry 2, lane 1 of ``u_replica2``
75.2     port      ``lane_req_valid[6]`` to the clock gate of spare entry 3, lane 0 of ``u_replica3``
=======  ========  ==========================================================================

Flat, hold at FF (all in ``func``):

=======  ==========  ==========================================================================
Slack    Class       Path
=======  ==========  ==========================================================================
12.9     SRAM arc    ``u_upd_word_stage.data_out[83]`` to ``wd_in[83]`` of ``u_enc_bank1_slot0``,
                     the same in each of the four partitions
14.3     scan hop    ``u_update_trunk.u_bank2.chain_data_out[8]`` to ``chain_data_out[7]``
=======  ==========  ==========================================================================

The setup paths of every level start at ``lane_req_valid``. In the partition
the lane's valid bit enables the clock gates of the adjacency queue's spare
entries, and the top adds its four-buffer chain at each lane input (eight for
``lane_req_valid``) for hold. The partition's worst hold path is a scan
input, timed with the port budget's minimum of 0 ps outside. In the block
that input is driven by the previous partition's ``scan_out`` or by the top,
so its hold in flat timing is at least the flat worst of 12.9 ps. The top's worst hold paths
run from the trunk bank right below ``u_replica0`` into its update word
pins, timed against the partition's fast view.

SRAM arcs
---------

No path through an SRAM arc lies within 10 ps of its limit at either level or
flat. ``make flat-timing`` lists every path from or to an SRAM in each
session that comes within 10 ps, and found none. Its worst figures, all four
partitions and the staging buffers together:

======  ======  =================  ==========================================
Mode    Corner  Worst setup (ps)   Worst hold (ps)
======  ======  =================  ==========================================
func    SS      126.0              75.1
func    FF      505.3              12.9, ``wd_in[83]`` of ``u_enc_bank1_slot0``
======  ======  =================  ==========================================

The nearest, 12.9 ps of hold at FF into the encapsulation macro's write data,
rests on the SRAM view's hold time of 50 ps, which the view gives as a single
typical figure. The 10% derate of the constraints acts on the macro's own
delay arcs, not on this check, so nothing covers a larger hold time at FF. A fast view of the macro with a larger hold time would use
up this margin first. A session of the timer on the partition alone (its
routed netlist and SPEF, the functional SDC, outside ``make``) gave the same
12.9 ps at FF and no SRAM path under 20 ps at SS.

Exceptions
----------

The specification, section Timing exceptions, lists every exception of both
levels by mode with the endpoints that it covers. Its counts were taken with
the timer on the routed top and equal the sign-off figures of run
``release_1.0``: 2 exceptions and 0 excepted endpoints in the partition, 21 and
5,338 in the top (558 in ``func`` and 4,780 in ``shift``). No exception
covered an endpoint outside its reason, so none was narrowed.

Tests
-----

The partition's mutant survivors and the queue proof are recorded in
*Mutant survivors and the tests that answer them*.

Not run
-------

The ECO stage was not needed: both levels pass without one. The DRC deck
runs on sampled windows, as at freeze. Flat timing covers SS and FF, not TT.
