Hand-off of the 1.2 GHz grade
=============================

``make handoff`` builds one set for each speed grade from one
parameterized make include, release 1.1's in ``build/handoff`` and the
grade's in ``build/handoff_1200``. Run ``handoff_1200`` built both sets in
the working tree at commit a6c49b7 with this record's changes not yet
committed, from the grade's layouts of run ``speed_1200`` and their whole
sign-off runs ``replica_1200_full`` and ``top_1200_full`` (record *1.2 GHz
grade*), in 2 min 56 s with four threads a session.

::

    make signoff    # or the grade's layouts and sign-off runs alone
    make handoff HANDOFF_THREADS=4
    make handoff-check-partition HANDOFF_SET=1200 HANDOFF_WORK=<scratch folder> \
      HANDOFF_PARTITION_GDS=build/replica/final/nhu_replica.gds

Results
-------

==========================================  ========  =============================================
Step                                        Result    Figures
==========================================  ========  =============================================
SDC by mode and corner, 24 sessions         pass      core_clk 833 ps in all 6 functional SDC files
Read-back of views, levels and both GDS     pass      1,719 and 596 signal pins in LEF and Liberty
Abstracts against their own databases       pass      pins and outlines equal
Abstracts against release 1.0's databases   pass      pins and outlines of both levels equal
Top's SS Liberty against flat timing        pass      every port within 10 ps
Partition in the merged GDS                 pass      39 layers and 252,688 labels, 0 differ
The same with release 1.0's partition       fail      20 of 39 layers and 428,054 labels differ
Drop maps and tiles                         pass      the sign-off runs analysed the set's layouts
Manifest                                    pass      grade 1.2 GHz, release 1.2, core_clk 833 ps
==========================================  ========  =============================================

The first hand-off of the grade, on the layouts of run ``speed_1200_trade``,
stopped at the abstracts against release 1.0: 205 partition pins and 376 top
pins stood up to 5.2 um from release 1.0's, because the placer orders the
pins inside each group's stretch of the edge. The grade's partition now
places every pin at release 1.0's position (record *1.2 GHz grade*,
section Closure by class), and both abstracts match release 1.0's.

Partition check
---------------

The check compares the ``nhu_replica`` cell inside the merged GDS with the
set's own partition GDS: the flattened geometry of every layer by XOR in
40 um tiles, and every label by text, layer and position. The header dates
are not compared. Given release 1.0's partition GDS, which has the same pins
and outline, it fails (exit 2)::

    partition nhu_replica: 39 layers compared by XOR in 40 um tiles, 20 differ
    partition nhu_replica: 252688 labels merged, 242316 alone, 428054 differ
    FAIL layer 10/0 GCut drawing: 65326 polygons, 339.8 um2 differ
    FAIL layer 11/0 Active drawing: 144507 polygons, 2079 um2 differ

It also fails with a message on a missing file, a GDS without an
``nhu_replica`` cell, a truncated GDS, a Liberty file given as GDS, the
partition GDS given as the merged one, a time-out and one M3 box moved by
one database unit (tried on the earlier layouts).

Bad inputs of the read-backs
----------------------------

Run ``handoff_bad_inputs``, in the working tree at commit 0d14a9a, applied
the bad inputs of the SDC, Liberty and GDS label read-backs to the set of
each grade after the hand-off was parameterized. Each set was built in a
scratch folder by the parts of ``make handoff``, once on good inputs and
then once for each bad input, with two threads a session. The 1.2 GHz set
took release 1.2's databases and views, copied from ``build/replica_1200``
and ``build/top_1200`` before the run. Their DEF files have the checksums
that the whole sign-off runs ``replica_1200_full`` and ``top_1200_full``
record, and every file of the set equals its file in run ``handoff_1200``
except the partition GDS, which differs in its library and structure dates
only. Release 1.1's set took ``build/replica/final`` and
``build/eco/underflow_block/final``, as ``make handoff-1000`` does, and
equals the set of run ``handoff_1200`` file for file. The grade's functional
SDC files in the working tree held an added block behind an environment
switch that the hand-off leaves unset, so the written SDC files differ from
those of run ``handoff_1200`` by two comment lines and have the same
numbers.

::

    GRADE="HANDOFF_SET=1200 HANDOFF_THREADS=2 HANDOFF_OUT=<scratch>/set HANDOFF_WORK=<scratch>/work \
      HANDOFF_REPLICA_FINAL=<copy>/replica_final HANDOFF_REPLICA_VIEWS=<copy>/replica_views \
      HANDOFF_TOP_FINAL=<copy>/top_final HANDOFF_TOP_LAYOUT_LEF=<copy>/top_views/nhu_replica.lef"
    make handoff-files $GRADE
    make handoff-sdc $GRADE
    make handoff-readback $GRADE
    make handoff-check-lib $GRADE
    make handoff-readback $GRADE HANDOFF_EXTRA_SDC=tests/cases/handoff_unmatched_port.sdc
    make handoff-readback $GRADE HANDOFF_GDS_EDIT=tests/cases/handoff_gds_lost_label.py
    make handoff-check-lib $GRADE HANDOFF_LIB_EDIT=tests/cases/handoff_lib_shifted_arc.py
    make handoff-sdc $GRADE HANDOFF_SDC_EDIT=tests/cases/handoff_sdc_moved_delay.py

The 1.0 GHz set ran the same commands with ``HANDOFF_SET=1000``, its own
scratch folders and no input folders. The good inputs passed in both sets
with exit code 0, and every bad input failed with exit code 2 from make
(1 from the check itself):

=====================================  ============================================  ============================  ============================
Check                                  Bad input                                     1.0 GHz set                   1.2 GHz set
=====================================  ============================================  ============================  ============================
SDC numbers against the SDC helper     late lane input delay 5 ps later              52 lane inputs 5.000 ps off   52 lane inputs 5.000 ps off
SDC in the read-back                   a delay on ``lane_req_priority*``             12 of 12 sessions warn        12 of 12 sessions warn
Top's SS Liberty against flat timing   setup arc of ``retire_valid[3]`` 20 ps later  gap 20.2 ps                   gap 20.0 ps
Labels of the partition GDS            label of ``lane_req_valid[0]`` removed        597 of 598 pins labelled      597 of 598 pins labelled
=====================================  ============================================  ============================  ============================

Lines of the 1.2 GHz set::

    sdc nhu_replica func slow: inputs within 5.000 ps of the helper, outputs 8.7 to 18.7 ps below it ...
    FAIL lane_req_index[0] setup: 50.872 with the helper, 45.872 with the numbers
    FAIL nhu_top_func_slow.log: [WARNING STA-0366] port 'lane_req_priority*' not found.
    read-back of 12 sessions: FAIL
    input setup       256      -20.0        0
    FAIL retire_valid[3] setup: 42.2 ps flat, 22.2 ps from the model
    port-timing: FAIL
    gds nhu_replica: 597 of 598 LEF pins labelled
    FAIL no label for 1 pins, first ['lane_req_valid[0]']

The 1.0 GHz set failed on the same lines with its own figures, such as
``retire_valid[3]`` at 172.8 ps flat and 152.6 ps from the model, and
``lane_req_index[0]`` at 194.970 and 189.970 ps. No check passed on its bad
input, so none was changed.

The moved delay stops the SDC step at its first session (partition,
functional mode, SS), so the top's comparison was not run with a moved
delay. The shift SDC files have no lane input delay for that edit to move.

Release 1.3: sign-off's parasitics
----------------------------------

Up to release 1.2 each set shipped the layout flow's own SPEF of each level,
and the Liberty views that the flows wrote from it. From release 1.3 on,
``make handoff`` takes each level's SPEF from the level's whole sign-off run
(``parasitics/SS.spef`` of ``replica_1200_full`` and ``top_1200_full`` for
the grade, ``replica_full`` and ``eco_full`` for release 1.1), and writes the
set's Liberty views from it with the flows' view session, one corner a
session, the partition's first and then the top's on the set's partition
views. ``scripts/handoff_parasitics.py`` takes a SPEF only if the run's
verdict is PASS, its report gives the same sha256 for the routed DEF as the
set's copy, the SS, TT and FF files are equal apart from their date, and the
SPEF names the level; it also compares the flow's SPEF with it net by net.
The views that the top's flow and sign-off read are not touched, so no
layout moved.

In the release run ``release_1.3`` (record *Release 1.3*):

===========  =================  ============  =======  ================  ===============
Set          Level              DEF sha256    Nets     Flow's over       Flow's over
                                                       sign-off's,       sign-off's,
                                                       median a net      total
===========  =================  ============  =======  ================  ===============
1.2 GHz      ``nhu_replica``    9ab030c7916a  12,374   1.110             1.059
1.2 GHz      ``nhu_top``        94a3ed2cdb81  12,423   1.106             1.080
1.0 GHz      ``nhu_replica``    2b9ef89e7498  13,980   1.120             1.061
1.0 GHz      ``nhu_top``        c990ca30689e  17,255   1.132             1.079
===========  =================  ============  =======  ================  ===============

The top's SS Liberty view, written from sign-off's SPEF, timed every port
within 10 ps of flat timing on the same SPEF files: worst gaps -8.2 ps
(input setup, ``scan_in[1]``), +7.2 ps (input hold), -1.3 and -0.7 ps
(outputs) for the grade, and -5.8, +5.4, -2.1 and -0.8 ps for release 1.1.

Bad inputs, each run with ``make handoff-files HANDOFF_SET=1200`` into a
scratch folder on the working tree's layouts of release 1.3, which are the
same files:

==========================================================  ====================================================================
Input                                                       Result
==========================================================  ====================================================================
``HANDOFF_DEF_EDIT=tests/cases/handoff_def_moved_cell.py``  exit 2: the report read the top's DEF with sha256 94a3ed2cdb81, the
(the top's DEF with one cell moved by one site)             edited copy has 5990ab67a1f3, "the run timed another layout"
``HANDOFF_SIGNOFF_REPLICA=build/signoff/replica_full``      exit 2: that report "lists no input" of the grade's partition DEF
(the 1.0 GHz partition's sign-off run)
``HANDOFF_SIGNOFF_TOP=build/signoff/r13_top1``              exit 2: "the run's verdict is PARTIAL, not PASS"
(a sign-off run with ``--only``)
==========================================================  ====================================================================

Not tried: sign-off runs whose corner SPEF files differ, or a SPEF that
names another design; the script has a message for each.

The hand-off's SDC at FF, whose port delays are numbers without common
clock path credit, reads ``scan_out[0]`` at -0.5 ps of hold in both modes
(launched by ``u_ring_interface.u_ring_request_sync.second_stage``, a top
register on a trunk tap, 318.1 ps against 318.6 ps required). Sign-off, with
the reference pin and its credit, gives the top +5.5 ps. The read-back
reports the figure and does not judge it; an integrator who times the top's
outputs with the numeric SDC sees this path short by 0.5 ps.

Not run
-------

Release 1.1's set was rebuilt in run ``handoff_1200``, and its files were not
compared with the set of run ``release_1.1`` beyond the checks that the run
makes.
