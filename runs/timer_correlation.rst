Timer correlation
=================

The flow repairs and reports timing with the layout tool's own timer, and
sign-off judges it with its own. Before the 1.2 GHz grade is closed, the two
were compared path by path on the released databases: the partition
(``build/replica/final``), the released top (``build/top/final``, with the
partition's views) and the release 1.1 top from the ECO
(``build/eco/underflow_block/final``). Sign-off's side comes from the whole
runs ``replica_full``, ``top_full`` and ``eco_full``. Unless another run is
named, every figure here is from run ``timer_correlation`` (``make
timer-correlation``, results in ``build/timer_correlation/run``, working tree
at commit d3f2005 with the files of this record added). All figures are in
ps, and a difference is the layout session's slack minus sign-off's, so a
positive difference means that the layout tool reads the path too well.

Method
------

For each level and mode (func, shift), the 20 worst setup paths at SS and the
20 worst hold paths at FF are taken from sign-off's record of every endpoint
in the run's timing folder. Its worst slack is checked against
``setup.rpt`` and ``hold.rpt``. A session of the layout tool then times each
of these paths from its startpoint to its endpoint, and also writes the worst
slack of every endpoint at both corners. ``scripts/timer_correlation.tcl``
runs the session and ``scripts/timer_correlation.py`` compares it with
sign-off.

Each session loads timing the way the flow does: both corners in one
session (``define_corners slow fast``), the platform's libraries with the
SRAM and partition views of each corner, the routed database, the SDC that
the flow wrote (``6_final.sdc``), the platform's wire settings and
propagated clocks. The shift mode has no written SDC, so its SDC is read
the way the clock tree stage reads the functional one. The sessions then
differ only in how parasitics and port delays are set:

=============  ==============================================================
Session        Parasitics and port delays
=============  ==============================================================
``final``      the flow's own extraction read once, as in the final report
``eco``        extraction without reading the result, as in the ECO stages
``open_spef``  ``final`` with the open extractor's SPEF for each corner
``joint``      ``open_spef`` with joint inputs off (``tools/``)
``fixed_own``  ``flow/common/timing_setup.tcl`` on the layout tool's SPEF
``fixed``      ``flow/common/timing_setup.tcl`` on the open extractor's SPEF
=============  ==============================================================

The open extractor is the one that sign-off runs, on the level's DEF with the
platform's rules and via resistances (``scripts/extract_spef.tcl``). Its SPEF
of each level is identical to the SS SPEF of the level's sign-off run apart
from the date line.

Only the ``fixed`` session is judged, with a tolerance of 5 ps. It passes when all 40
paths of each mode are found and within 5 ps, and every endpoint that sign-off
times is timed, within 5 ps at SS for setup and at FF for hold. A lost path or
endpoint, a missing report, an unread line, a crash or a time-out fails the
check in every setup.

Results
-------

Largest difference over the 40 paths of each mode, with the number of paths
beyond 5 ps in brackets:

=======  =====  ============  ============  ============  ===========  ============  ==========
Level    Mode   final         eco           open_spef     joint        fixed_own     fixed
=======  =====  ============  ============  ============  ===========  ============  ==========
replica  func   -10.1 (13)    +124.8 (25)   -6.6 (1)      +1.7 (0)     -9.7 (2)      +0.6 (0)
replica  shift  -39.0 (37)    +172.5 (26)   -31.6 (39)    -31.6 (39)   -12.1 (5)     +0.6 (0)
top      func   -31.0 (37)    +340.2 (30)   -25.8 (17)    -5.8 (12)    +17.1 (26)    -1.7 (0)
top      shift  +23.8 (19)    +54.9 (38)    +9.0 (13)     +9.0 (13)    +17.1 (11)    +0.2 (0)
eco      func   -42.8 (37)    +396.2 (32)   -22.8 (12)    -5.7 (8)     -42.8 (27)    -2.1 (0)
eco      shift  +23.7 (19)    +55.1 (38)    +9.1 (13)     +9.1 (13)    +17.0 (11)    +0.2 (0)
=======  =====  ============  ============  ============  ===========  ============  ==========

Worst slack as each side reads it, func mode:

=======  ===========  =============  =========  ===========  =============  =========
Level    Setup, SS    Setup, SS      Setup, SS  Hold, FF     Hold, FF       Hold, FF
         sign-off     final / eco    fixed      sign-off     final / eco    fixed
=======  ===========  =============  =========  ===========  =============  =========
replica  83.6         78.2 / 144.4   83.9       2.8          4.9 / -20.3    3.4
top      91.8         75.6 / 85.7    90.0       8.2          14.3 / -3.3    8.2
eco      91.7         75.6 / 85.7    89.6       8.5          14.3 / -3.3    8.5
=======  ===========  =============  =========  ===========  =============  =========

Some rows of the top, func mode:

=====  ===============================================  ========  =====  =====  =====
Check  Path                                             Sign-off  final  eco    fixed
=====  ===============================================  ========  =====  =====  =====
setup  ``lane_req_valid[4]`` to ``u_replica2``          92.6      75.6   85.7   90.9
setup  ``count[16]`` to ``count[31]`` (drain tracker)   108.1     82.1   111.1  108.1
setup  ``count[0]`` to ``count[14]`` (drain tracker)    136.2     105.2  148.3  136.2
hold   ``u_bank0.out_word[40]`` to ``u_replica0``       8.2       23.2   58.2   8.2
hold   ``lane_req_tag[65]`` to ``u_replica2``           14.3      32.4   66.4   14.3
=====  ===============================================  ========  =====  =====  =====

Every table of paths is in ``build/timer_correlation/run/LEVEL/MODE_SETUP.txt``
and the summary of every endpoint in ``summary.txt`` beside it.

Causes
------

**The ECO stages time without wires.** The stage script extracts the routed
layout but never reads the result, and the layout tool hands extracted
parasitics to its timer only through a SPEF. Its log says so::

    [INFO LPN-0014] Timing and power see no wires until write_spef and read_spef bring them this extraction

The ``eco`` setup reproduces the stage's own figures (``routed slow setup
85.7``, ``routed fast ... hold -3.3`` in ``eco_4_timing.txt`` of the ECO) and
misses sign-off by up to 396 ps. In the RVT trial of the ECO, whose layout is
kept only as sign-off's DEF in run ``eco_full_try``, this setup read the new
cone's worst path, ``u_sequencer.state[2]`` to
``u_staging_control.buffer_length[16]``, at +128.5 ps against sign-off's
+44.7 ps, 83.7 ps too well (run ``timer_correlation_rvt_trial``,
``build/timer_correlation/rvt_trial``). That is the reading that hid the cone
in release 1.1. The same setup read the trunk's hold into ``u_replica0`` at
58.2 ps, so the ECO's search for endpoints within 30 ps of a hold miss could
not have found the top's worst hold path of 8.2 ps.

**The layout tool's extraction gives more capacitance.** Over every net, its
SPEF has a median 12.0% (partition), 13.3% (top) and 13.2% (ECO's top) more
capacitance than the open extractor's, and 1.7% less resistance. Long wires
carry the difference. From ``final`` to ``open_spef`` only the parasitics
change: ``lane_req_valid[4]`` at the top gains 11.2 ps of setup and the reset
fan-out of the ECO's top 42.9 ps, while hold on the trunk into ``u_replica0``
loses 15.0 ps and on ``lane_req_tag[65]`` 13.2 ps, which the layout tool's
extraction had read too well. Trials with the layout tool's own extraction
settings (context depth, coupling reach, engine version) did not bring it to
the open extractor's, so the sessions read the open extractor's SPEF.

**Joint inputs.** The layout tool times the inputs of a gate that carry one
signal as switching together, which sign-off does not. On the drain
tracker's count loop, a chain of full adders, this made ``count[0]`` to
``count[14]`` read 25.8 ps worse (``open_spef``) and 0.0 ps off once it was
turned off (``joint``). On the RVT cone of the ECO it cost 12.1 ps.

**Port delays.** Port delays count from a register near the mean clock
arrival. The written SDC keeps the register that was picked right after the
clock tree was built, on estimated wires, so the lane inputs of the top read
5.8 ps worse in ``joint`` and 1.7 ps in ``fixed``, where the SDC of the mode
is read again on the extracted tree. A port whose delays the SDC adds with
``-add_delay`` also keeps the delay of the SDC before the tree, counted from
the ideal clock. At the top that is ``scan_in[8]``, whose hold into
``u_ring_interface.u_node.buffer_data[86]`` read 100.3 ps worse at SS and
62.5 ps worse at FF. The released top carries seven hold buffers on that
path, where sign-off finds 100.9 ps of hold at FF.

**Output delays with a reference pin.** Sign-off counts an output delay from
the reference register's late arrival for setup and its early arrival for
hold, with no credit for the clock path that they share. The layout tool
does the opposite. In ``joint`` the top's output ports read 12 to 46 ps worse
for setup at SS and 10 to 36 ps worse for hold at FF, and the partition's
worst setup paths in shift mode, which are all output ports, up to 31.6 ps
worse. The fix sets these delays as plain numbers from the slow corner's
late arrival and the fast corner's early arrival, and the top's output
ports then agree within 1.8 ps for setup at SS and 0.2 ps for hold at FF.

**Two corners in one session.** The port reference is then one register for
both corners, against one for each corner in sign-off, which leaves up to
2.2 ps at the top's ports. The layout tool also passes over the A-to-Y arcs
of the RVT XOR2 and XNOR2 cells of the FF library, whose groups differ from
those of the SS library (``STA-1122`` in every log). Paths through them read
up to 8.2 ps too well for setup at FF, and up to 3.9 ps for hold at FF
(``epoch`` of the partition).

Derates, clock propagation, the SRAM derates and the partition's views are
set the same way on both sides. In ``fixed`` every SRAM pin agrees within
0.7 ps and every partition pin at the top within 2.2 ps, for setup and hold
at both corners, so none of these adds a difference. Reading
one extraction once or once for each corner gives the same timing in the
layout tool, which applies a SPEF read without ``-corner`` to every corner.

Fix
---

``flow/common/timing_setup.tcl`` holds the setup, in OpenROAD's commands. A
flow session sources it after its database and SDC are loaded, with these
variables:

=======================  ==============================================================
Variable                 Value
=======================  ==============================================================
``NHU_TIMING_SDC``       the mode's SDC, for the grade ``constraints/nhu_*_1200_func.sdc``
``NHU_TIMING_SPEF``      the open extractor's SPEF of this layout, empty before routing
``NHU_TIMING_TOOL_TCL``  ``tools/timing_setup_tool.tcl`` (joint inputs off), set in ``tools/``
``CORNERS``              ``slow fast``, as the flow has it
=======================  ==============================================================

It propagates the clocks, reads the SPEF for each corner, removes every port
delay and reads the mode's SDC again with the tree built, reads the SPEF once
more because a load set after it is not timed, and sets the output delays
with a reference pin as plain numbers. ``scripts/extract_spef.tcl`` writes the
SPEF from the layout's DEF.

The grade's flow should source it in these places:

- In the clock tree hooks of both levels, in place of ``read_sdc`` after
  ``set ::clock_tree_built 1`` and before ``estimate_parasitics
  -placement`` and the repair, with ``NHU_TIMING_SPEF`` empty.
- In every session on a routed layout (the final report's
  ``POST_FINAL_REPORT_TCL``, any repair or ECO stage after routing, in place
  of an ``extract_parasitics`` that is not read back), right after
  ``load_design``, with the SPEF that ``scripts/extract_spef.tcl`` wrote from
  that stage's DEF. A session that changes wiring must extract again before
  it judges the result.

Before and after, largest difference over the 40 paths and the worst
difference over every endpoint at SS for setup and at FF for hold:

=======  =====  ================  ================  =================
Level    Mode   Paths, final      Paths, fixed      Endpoints, fixed
=======  =====  ================  ================  =================
replica  func   -10.1             +0.6              +3.9
replica  shift  -39.0             +0.6              +3.9
top      func   -31.0             -1.7              -1.8
top      shift  +23.8             +0.2              -1.8
eco      func   -42.8             -2.1              -2.2
eco      shift  +23.7             +0.2              -2.2
=======  =====  ================  ================  =================

The RVT trial of the ECO agrees as well, within 0.3 ps on its 40 func paths
(run ``timer_correlation_rvt_trial``).

Use in the 1.2 GHz grade
------------------------

The grade's last stage on the routed database (``flow/common/route_eco.tcl``)
times the layout through this setup, with the open extractor's parasitics of
that layout. On the grade's top the first setup's single reference register
for the outputs sat 40 to 50 ps after the FF corner's mean, and the flow had
put delay cells on lane outputs that sign-off passed by over 130 ps at FF.
The setup now takes each output's reference per corner, the register nearest
that corner's mean, as sign-off does. In run ``speed_1200_pins`` the stage
read the top at +5.9 ps of setup and -10.8 ps of hold before its repairs,
where sign-off read +2.9 and -12.2 ps on the same layout, and in the final
grade run the partition at +14.7 and +9.4 ps against sign-off's +14.8 and
+9.4 ps (record *1.2 GHz grade*).

The 1.2 GHz grade, release 1.2
------------------------------

Run ``timer_correlation_1200`` compared release 1.2's grade databases with
their whole sign-off runs ``replica_1200_full`` and ``top_1200_full`` by the
method above, in the working tree at commit 0d14a9a with the changes to
``scripts/correlation.mk`` that add the target. ``make
timer-correlation-1200`` compares the levels ``replica_1200`` and
``top_1200`` into ``build/timer_correlation/grade_1200``, from the grade's
build folders, its whole sign-off runs in ``build/signoff`` and the
working tree's constraints and timing setup, so a release runs it once its
final databases and whole sign-off runs exist. These variables point it
elsewhere:

================================  ==========================================================
Variable                          Default
================================  ==========================================================
``CORRELATION_1200_REPLICA``      ``build/replica_1200`` (``final/``, ``views/``)
``CORRELATION_1200_TOP``          ``build/top_1200`` (``final/``, ``views/``, ``6_final.sdc``)
``CORRELATION_1200_SIGNOFF``      ``build/signoff``, holding ``replica_1200_full`` and ``top_1200_full``
``CORRELATION_1200_CONSTRAINTS``  ``constraints``
``CORRELATION_1200_BUILD``        ``build/timer_correlation/grade_1200``
``CORRELATION_TIMING_SETUP``      ``flow/common/timing_setup.tcl``
``CORRELATION_TIMING_TOOL``       ``tools/timing_setup_tool.tcl``
================================  ==========================================================

In this run every input was a copy taken before the run: the databases,
SPEF, written SDC and partition views of the grade's build folders, the
timing folders and reports of both sign-off runs, and the grade's SDC files
and timing setup as committed, which are the SDC files that the sign-off
runs read by the checksums in their reports. The DEF files have the
checksums that those reports give. The run took 74 s with two threads a
session::

    make timer-correlation-1200 CORRELATION_BUILD=<folder> \
      CORRELATION_1200_REPLICA=<copy>/replica_1200 CORRELATION_1200_TOP=<copy>/top_1200 \
      CORRELATION_1200_SIGNOFF=<copy>/signoff CORRELATION_1200_CONSTRAINTS=<copy>/constraints \
      CORRELATION_TIMING_SETUP=<copy>/flow/common/timing_setup.tcl \
      CORRELATION_TIMING_TOOL=<copy>/tools/timing_setup_tool.tcl
    timer correlation: fixed within 5 ps of sign-off on every judged path and endpoint

The judged ``fixed`` setup passed. All 160 requested paths were found, and
the largest difference is +3.0 ps. Largest difference over the 40 paths of
each mode, with the number of paths beyond 5 ps in brackets:

============  =====  ===========  ============  ============  ===========  ============  ==========
Level         Mode   final        eco           open_spef     joint        fixed_own     fixed
============  =====  ===========  ============  ============  ===========  ============  ==========
replica_1200  func   -5.1 (1)     -51.6 (40)    -4.1 (0)      -0.3 (0)     +4.2 (0)      -0.3 (0)
replica_1200  shift  -40.7 (17)   +172.6 (40)   -31.2 (20)    -31.2 (21)   -9.5 (3)      -0.3 (0)
top_1200      func   -6.7 (2)     +24.5 (20)    +3.0 (0)      +3.0 (0)     -7.2 (2)      +3.0 (0)
top_1200      shift  +16.6 (18)   +59.5 (39)    +14.9 (16)    +14.9 (16)   -6.1 (2)      +1.4 (0)
============  =====  ===========  ============  ============  ===========  ============  ==========

Worst slack as each side reads it, func mode:

============  =========  =========  =========  ========  ========  ========
Level         Setup, SS  Setup, SS  Setup, SS  Hold, FF  Hold, FF  Hold, FF
              sign-off   final      fixed      sign-off  final     fixed
============  =========  =========  =========  ========  ========  ========
replica_1200  14.8       12.7       14.7       9.4       11.1      9.4
top_1200      2.9        0.7        5.9        5.2       8.9       6.6
============  =========  =========  =========  ========  ========  ========

Over every endpoint in ``fixed``, setup at SS and hold at FF agree within
-1.0 to +0.2 ps in the partition. At the top, setup at SS lies within -0.4
and +3.9 ps (``u_replica0/scan_in[0]``) and hold at FF within -0.1 and
+1.6 ps (``u_replica3/scan_en``, shift mode). No endpoint of sign-off was
left untimed, and the XOR2 and XNOR2 warning of the FF library did not
appear in the grade's sessions.

The top's core inputs read too well by a fixed amount: +3.0 ps for setup
at SS on all 20 lane input paths and +1.4 ps for hold at FF on the retire
inputs. The timing setup keeps input delays with their reference register,
and with both corners in one session the SDC helper picks one register for
both, ``u_sequencer.bus_word[10]``. Sign-off picks
``u_sequencer.word[92]`` at SS and
``u_ring_interface.u_core_side.request_data[98]`` at FF. In a session with
the open extractor's parasitics, ``bus_word[10]`` is clocked 3.1 ps before
``word[92]`` at SS (late arrival 447.6 against 450.7 ps) and 1.4 ps after
``request_data[98]`` at FF (early arrival 253.0 against 251.6 ps), which
accounts for both offsets. This is the cause that left up to 2.2 ps at the
1.0 GHz top. It stays within the tolerance, but it reads the grade's top
better than sign-off does where its margins are thinnest: +5.9 against
+2.9 ps of setup and +6.6 against +5.2 ps of hold.

The other setups are not judged and differ for the causes given above. The
layout tool's extraction gives a median 12.4% more capacitance than the open
extractor's on both levels, and ``final`` reads the lane inputs 5.1 to 6.7
ps worse for setup. In shift mode the SDC is read before the parasitics, so
the top's port reference is the register nearest the mean of the unannotated
tree, ``u_update_trunk.u_bank0.chain_data_out[13]``, which is clocked 15.0
ps after sign-off's at FF once the wires are read. The retire inputs then
read 14.9 ps (``open_spef``) to 16.6 ps (``final``) too well for hold at FF,
until ``fixed`` reads the SDC again. The partition's outputs in shift mode
read up to 40.7 ps worse for setup while their delays keep a reference pin.
The ``eco`` setup times without wires and is up to 172.6 ps off.

Given ``CORRELATION_EDIT=tests/cases/timer_correlation_cut_path.tcl`` on
the partition alone (``CORRELATION_LEVELS=replica_1200
CORRELATION_MODES=func CORRELATION_SETUPS=fixed``), the target lost the
path from ``lane_req_valid[0]`` to the enable of the spare entry's clock
gate and its endpoint, and failed with exit code 2. With a sign-off folder
that does not exist it failed on the missing ``sta.tsv``, also with exit
code 2.

The 1.2 GHz grade, release 1.3
------------------------------

Run ``timer_correlation_1.3`` compared release 1.3's grade databases with
their whole sign-off runs ``replica_1200_full`` and ``top_1200_full`` of run
``recovery_1.3`` by the same method, in the working tree at commit 8f48773
with the change of commit cf7e72e. Its routed DEF files are byte for byte
those of the release run ``release_1.3`` (sha256 9ab030c7916a for the
partition and 94a3ed2cdb81 for the top, the checksums that the sign-off
reports give). The first attempt stopped at the first shift-mode session:
the target passed an empty ``NHU_PLAIN_PORT_DELAYS`` there, which the timing
setup refuses, so shift-mode sessions now pass 0 (commit cf7e72e). The run
then took about two and a half minutes with four threads a session::

    make timer-correlation-1200 CHECKS_THREADS=4
    timer correlation: fixed within 5 ps of sign-off on every judged path and endpoint

The judged ``fixed`` setup passed. All 160 requested paths were found, and
the largest difference is -0.3 ps (release 1.2: +3.0 ps). Largest
difference over the 40 paths of each mode, with the number of paths beyond
5 ps in brackets:

============  =====  ===========  ============  ============  ===========  ============  ==========
Level         Mode   final        eco           open_spef     joint        fixed_own     fixed
============  =====  ===========  ============  ============  ===========  ============  ==========
replica_1200  func   -9.4 (6)     +71.5 (29)    -3.8 (0)      +0.2 (0)     -9.4 (4)      +0.2 (0)
replica_1200  shift  -24.1 (19)   +143.4 (26)   -15.7 (19)    -15.7 (19)   -8.3 (6)      -0.3 (0)
top_1200      func   +7.3 (20)    +109.8 (35)   +0.1 (0)      +0.1 (0)     +6.5 (6)      +0.1 (0)
top_1200      shift  +6.3 (17)    +63.4 (36)    +9.1 (14)     +9.1 (14)    -5.2 (3)      +0.1 (0)
============  =====  ===========  ============  ============  ===========  ============  ==========

Worst slack in func mode, sign-off against the flow's final report and the
``fixed`` setup: partition setup at SS 41.5, 36.3 and 41.7 ps, hold at FF
5.7, 6.2 and 5.7 ps; top setup at SS 39.4, 45.1 and 39.5 ps, hold at FF 5.5,
4.7 and 5.5 ps. The layout tool's extraction gave the nets a median 11.0%
(partition) and 10.6% (top) more capacitance than the open extractor's
(5.9% and 8.0% in total). The top's func mode now agrees within 0.1 ps
with joint inputs alone, because its functional port delays are read per
corner as the flow reads them (record *Release 1.3: clock balance and hold
recovery*).

What is not met or was not checked
----------------------------------

- Output ports with a reference pin read too well for setup at FF (46 to
  153 ps at the top) and for hold at SS (38 to 132 ps), because one number
  serves both corners. Sign-off's worst output slack at those corners is
  well above its slack at the judged ones (top outputs 340 against 215 ps for
  setup, 120 against 52 ps for hold), so repair is not misled at 1.0 GHz,
  but these two checks are not judged and must not be read from the flow.
- Up to 8.2 ps too well for setup at FF and 3.9 ps for hold at FF through the
  RVT XOR2 and XNOR2 cells, while both corners share one session. The grade
  uses LVT and SLVT, and its sessions in run ``timer_correlation_1200``
  raised no such warning.
- With the layout tool's own extraction (``fixed_own``) the difference is
  still 17 ps for hold and 43 ps for setup, so the open extractor's SPEF is
  part of the fix, and a session that rewires must extract again with it.
- Only routed databases were compared. The placement and clock tree stages
  time estimated wires, which no sign-off run judges, and TT was not
  compared.
- The grade's databases were compared for releases 1.2 and 1.3 (sections
  above). The layouts of a later release must be compared again with
  ``make timer-correlation-1200`` after their whole sign-off runs.
- The setup was run in the layout tool only. For OpenROAD itself, sign-off's
  SDC helper warns that the timer can crash after an input delay with a
  reference pin is removed, and refuses the removal once it is loaded, so
  the removal step was not tried there.
- The partition's views and the flat timing check still read the layout
  tool's own extraction, with its 12% more capacitance.

The check was seen to fail on a bad input: with
``CORRELATION_EDIT=tests/cases/timer_correlation_cut_path.tcl``, which cuts
the enable of the partition's worst setup path, the ``fixed`` setup lost that
path and its endpoint and the target failed (run
``timer_correlation_cut_path``). ``tests/cases/timer_correlation_short_line.tsv``
fails the comparison on an unread line.
