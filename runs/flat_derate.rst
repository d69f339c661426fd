Flat timing with the partitions' SRAM derate
============================================

Flat timing reads the top's SDC of each mode. That SDC derates only
``fakeram_256x128``, the staging buffers' view, by 10% either way, so in
flat timing the partitions' ``fakeram_256x64`` arcs took only the general 5%,
while the partition's own SDC gives both SRAM views 10%. This held for both
grades. Every figure here is from run ``flat_derate``, on the working tree at
commit 0d14a9a with the files of this record added. All times are in ps.

Fix
---

``constraints/nhu_flat_derate.sdc`` gives both SRAM views 10% either way.
Flat timing reads it after the mode's SDC in both modes and both grades
(``FLAT_DERATE_SDC`` in ``scripts/checks.mk``). The top's own SDC is
unchanged, so the top's sign-off still reads the staging buffers' derate
alone, which is right because the top holds no ``fakeram_256x64``.

Each flat session now writes the constraints as the timer holds them and
reads back the cell derate of every SRAM view that has an instance. The check
fails unless each view carries at least 10% of its own either way. The bad
input ``tests/cases/flat_derate_staging_only.sdc`` holds the staging
buffers' derate alone, which is what flat timing read before. On the release
1.2 grade it gives::

    FAIL func_slow.log: fakeram_256x64 arcs take early none and late none of their own, not 10% either way
    FAIL shift_slow.log: fakeram_256x64 arcs take early none and late none of their own, not 10% either way
    FAIL func_fast.log: fakeram_256x64 arcs take early none and late none of their own, not 10% either way
    FAIL shift_fast.log: fakeram_256x64 arcs take early none and late none of their own, not 10% either way
    flat-timing: FAIL

A derate file that does not exist stops every session where it is read, and
the check fails with no result line.

Before and after
----------------

The runs with the bad input give the figures before the fix, since they read
the same constraints as the released check. Release 1.0 is the released
partition with the released top, release 1.1 the released partition with the
ECO's top, and release 1.2 the grade's partition and top.

=========  =====  ===============  ==============  ==============  =============
Release    Mode   Setup SS before  Setup SS after  Hold FF before  Hold FF after
=========  =====  ===============  ==============  ==============  =============
1.0        func   73.9             73.9            12.9            12.9
1.0        shift  755.2            755.2           12.9            12.9
1.1        func   74.5             74.5            12.9            12.9
1.1        shift  755.2            755.2           12.9            12.9
1.2 grade  func   1.5              1.5             11.1            11.1
1.2 grade  shift  790.7            790.7           11.1            11.1
=========  =====  ===============  ==============  ==============  =============

Setup at FF, hold at SS, TNS, insertion, skew, the SRAM rows at the kit's
corner factor and every row of the path class table are unchanged as well,
except one. The class table gained the row ``adj_sram_reads`` (paths from
the ``fakeram_256x64`` instances) for this comparison:

===========  ===============  ==============  ==============  =============
Release      Setup SS before  Setup SS after  Hold FF before  Hold FF after
===========  ===============  ==============  ==============  =============
1.0 and 1.1  440.1            429.2           195.3           184.4
1.2 grade    366.1            355.2           192.5           181.6
===========  ===============  ==============  ==============  =============

The adjacency reads lose 10.9 ps at both corners, the 5% of the read arc that
was missing. No worst path of any mode or class runs through a
``fakeram_256x64`` arc, so no reported margin moved. The ``sram_reads`` row
stays, because its worst path starts at a ``fakeram_256x128``. Paths into the
SRAMs do not move, because the derate is on the SRAM's cell delays and not
on its setup and hold checks.

Clock arrival of the two levels
-------------------------------

The summary of the check now gives, for each corner, the mean clock arrival
of the partitions' registers and of the top's own registers, and the top's
mean minus the partitions'. Only rising-edge registers of ``core_clk`` count
(11,376 in the four partitions and 1,788 in the top), without the SRAMs and
clock gates. Each register is taken midway between its early and late
arrival. The figure is reported and not judged. The derate leaves it
unchanged, since no clock path runs through an SRAM arc.

=========  ======  ==========  =====  ================
Release    Corner  Partitions  Top    Top - partitions
=========  ======  ==========  =====  ================
1.0        SS      390.1       389.1  -1.0
1.0        FF      281.0       248.4  -32.6
1.1        SS      390.1       389.3  -0.8
1.1        FF      281.0       248.6  -32.4
1.2 grade  SS      393.3       413.6  +20.3
1.2 grade  FF      281.6       264.2  -17.4
=========  ======  ==========  =====  ================

Release 1.3 aims at a difference within 10 ps at both corners. Release 1.2
misses it by 10.3 ps at SS and 7.4 ps at FF.

Hold cells by class
-------------------

``make hold-cells`` counts the hold cells of both levels of a routed
database and places each in one class. The hold cells are found by their
names, because the port buffers (``inputN``, ``outputN``) and the setup
repair's ``rebufferN`` use the same delay cells and buffers:

======================  ===========================================================================================
Name                    Made by
======================  ===========================================================================================
``holdN``               the flow's hold repair after the clock tree and at global route, and the ECO's timing stage
``hold_mendN``          the one-cell mends of ``flow/common/route_eco.tcl``
``scan_out_hold_C_SN``  two buffers at each core scan output of the top (``flow/nhu_top/post_cts.tcl``)
``lane_hold_N``         the release 1.0 top's chains on the lane inputs (same file, off in the grade)
======================  ===========================================================================================

The two stages of the hold repair give the same names. In release 1.2 the
stage logs report 2,684 hold buffers after the clock tree and 700 at global
route in the partition, and 2,687 and 3,448 at the top. The partition's
repair after the clock tree and the top's at global route stopped at their
buffer limit. The detailed router adds no hold cell in either release, since
its own hold repair was tried in the grade's last repair stage and dropped.
Every hold cell must be a buffer or delay cell.

A cell's class is that of the worst hold path through its output at FF,
timed in the level's own functional SDC with ``scan_en`` free, as the flow's
repair times it, on the level's final SPEF. The path's first pin and its
endpoint decide, in this order:

==================  ===============================================================================================================================
Class               Path
==================  ===============================================================================================================================
scan hops           ends at a register's ``SI``, at a ``scan_out`` port or at a partition's ``scan_in`` pin
SRAM pins           ends at an SRAM pin
lane inputs         starts at a ``lane_req_*`` port
update trunk        starts at an ``upd_*`` or ``stamp_hold`` port (partition), or ends at such a pin of a partition (top)
retire inputs       starts at a ``retire_*`` port
stamps and returns  starts at a partition's ``stamp_valid``, ``stamp_epoch``, ``rdbk_*`` or ``err_*`` pin (top), or ends at such a port (partition)
lane outputs        ends at a ``lane_*`` port, or starts at a partition's lane pin (top)
other               any other path, mostly between registers of one level
==================  ===============================================================================================================================

A cell that no timed path passes is traced through buffers to its driver and
first other load. None needed it here. The check fails on a missing file, a
session that does not finish, a SPEF that does not match the layout, a hold
cell that is not a buffer or delay cell, or classes that do not add up to
the cells found. The bad input ``tests/cases/hold_cells_inverter.tcl`` makes
the partition's first hold cell an inverter::

    FAIL nhu_replica: hold2476 is INVx1_ASAP7_75t_L, not a buffer or delay cell, so its path cannot be traced
    FAIL nhu_replica: 3383 hold cells classified, 3384 found
    hold-cells: FAIL

A missing top database ends with ``FAIL nhu_top.log: the session did not
finish``.

The partition's cells, their area in um2 and, for the grade, the median hold
slack at FF of the cells' worst paths:

============  =========  ========  =========  ========  ==========
Class         1.0 cells  1.0 area  1.2 cells  1.2 area  1.2 median
============  =========  ========  =========  ========  ==========
scan hops     1,468      113.76    2,447      160.34    25.9
update trunk  270        24.00     287        22.13     37.9
lane inputs   84         6.74      210        16.05     29.4
SRAM pins     392        31.79     283        17.29     40.4
other         112        8.34      157        9.58      29.3
total         2,326      184.63    3,384      225.39
============  =========  ========  =========  ========  ==========

The top's, where the release 1.1 top has exactly the hold cells of release
1.0:

==================  =========  ========  =========  ========  ==========
Class               1.0 cells  1.0 area  1.2 cells  1.2 area  1.2 median
==================  =========  ========  =========  ========  ==========
scan hops           547        44.75     1,212      80.37     27.1
lane inputs         870        65.10     0          0.00
lane outputs        2,781      223.67    4,511      352.49    118.5
retire inputs       48         4.17      16         1.59      14.1
stamps and returns  8          0.61      31         2.45      104.9
SRAM pins           317        27.65     114        6.65      35.0
other               347        31.66     268        17.38     38.2
total               4,918      397.62    6,152      460.92
==================  =========  ========  =========  ========  ==========

The grade's top count includes the 16 scan output buffers, so it is 16 more
than the 6,136 of the plan. The 4,511 cells on the lane outputs keep a
median of 118.5 ps in the top's own timing at FF, far beyond the 10 ps
uncertainty. Scan hops are 72% of the partition's hold cells.

Commands
--------

Flat timing of each release, with ``DERATE`` the bad input before the fix
and ``constraints/nhu_flat_derate.sdc`` after it::

    make flat-timing CHECKS_BUILD=build/h13c_flat_NAME \
      CHECKS_REPLICA_DEF=$R/nhu_replica.def CHECKS_TOP_DEF=$T/nhu_top.def \
      FLAT_REPLICA_NETLIST=$R/nhu_replica.v FLAT_REPLICA_SPEF_slow=$R/nhu_replica.spef \
      FLAT_REPLICA_SPEF_fast=$R/nhu_replica.spef FLAT_TOP_NETLIST=$T/nhu_top.v \
      FLAT_TOP_SPEF_slow=$T/nhu_top.spef FLAT_TOP_SPEF_fast=$T/nhu_top.spef \
      FLAT_SDC_func=$SDC FLAT_DERATE_SDC=$DERATE

=========  ======================================  ===================================  =========================================
Release    ``R``                                   ``T``                                ``SDC``
=========  ======================================  ===================================  =========================================
1.0        ``build/replica/final``                 ``build/top/final``                  ``constraints/nhu_top_func.sdc``
1.1        ``build/replica/final``                 ``build/eco/underflow_block/final``  ``constraints/nhu_top_func.sdc``
1.2 grade  ``build/h13c_data/replica_1200/final``  ``build/h13c_data/top_1200/final``   ``build/h13c_data/nhu_top_1200_func.sdc``
=========  ======================================  ===================================  =========================================

Hold cells::

    make hold-cells GRADE_CHECKS_DATA=release_1.0 HOLD_CELLS_BUILD=build/h13c_hold_10
    make hold-cells GRADE_CHECKS_DATA=release_1.1 HOLD_CELLS_BUILD=build/h13c_hold_11
    make hold-cells HOLD_CELLS_BUILD=build/h13c_hold_1200 \
      HOLD_CELLS_REPLICA_FINAL=build/h13c_data/replica_1200/final \
      HOLD_CELLS_REPLICA_VIEWS=build/h13c_data/replica_1200/views \
      HOLD_CELLS_TOP_FINAL=build/h13c_data/top_1200/final \
      HOLD_CELLS_REPLICA_SDC=build/h13c_data/nhu_replica_1200_func.sdc \
      HOLD_CELLS_TOP_SDC=build/h13c_data/nhu_top_1200_func.sdc

The bad input ran with the grade's paths as above and
``HOLD_CELLS_EDIT=tests/cases/hold_cells_inverter.tcl``. Without these
paths, ``make hold-cells`` reads the grade's databases in
``build/replica_1200`` and ``build/top_1200`` and writes to
``build/checks_1200/hold_cells``, with a table of every hold cell and its
class for each level beside the summary.

Notes
-----

The release 1.2 figures come from copies of the grade's final databases,
views and flow results, taken before the grade's layouts are built again
(DEF checksums f06e6b14 for the partition and 9cbc331f for the top), timed
with the grade's SDCs as committed in 0d14a9a. Their flat figures equal
release 1.2's (+1.5 and +11.1 ps, insertion 465.3 ps at SS). Neither the
sign-off command nor the whole of ``make grade-checks`` and ``make
project-checks`` was run, only the flat timing and the hold cell count.

A hold cell that serves several endpoints is counted once, in the class of
its worst path. The classes and the median slacks follow each level's own
constraints, which read ports against that level's reference. Flat timing
reads the paths that a top register captures against the mean of every
register, and this count does not show that reading.
