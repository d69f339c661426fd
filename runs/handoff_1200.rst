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

Not run
-------

The bad inputs of the SDC, Liberty and GDS label read-backs were not run
again after the hand-off was parameterized. Release 1.1's set was rebuilt in
this run, and its files were not compared with the set of run
``release_1.1`` beyond the checks that the run makes.
