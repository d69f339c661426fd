Release 1.1
===========

Release 1.1 is built from commit 8f89560. It is release 1.0 with the retire
underflow block made as an ECO on the released top (record *ECO
underflow_block*). The run below started from a fresh clone of that commit
with an empty ``build/`` folder inside the clone and an empty home folder,
with nothing in the environment but the search path, the kit and flow
folders and the Python that carries the KLayout module.

Commands
--------

::

    git clone <repository> nhu && cd nhu
    env -i HOME=<empty folder> PATH=$PATH PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
      make signoff SIGNOFF_RECORD=--release
    env -i HOME=<empty folder> PATH=$PATH PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
      make handoff

``SIGNOFF_RECORD=--release`` runs every sign-off run in the command's
release mode, in which nothing may be open. The machine had 15 cores. The
sign-off runs used 8 threads, the partition's flow 8, the top's flow and the
ECO stages 4.

=================  ==========  ===========
Step               Exit code   Wall time
=================  ==========  ===========
``make signoff``   0           44 min 32 s
``make handoff``   0           57 s
=================  ==========  ===========

Sign-off
--------

Lines of the run::

    SIGNOFF PASS nhu_replica: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS nhu_top-underflow_block: 31 passed; not applicable: antenna, rebuilt, faults

The ``record`` item passed at every level against the committed
``runs/signoff.csv``. The project checks passed on the released top and on
the ECO's top (scan shift, four-state, flat timing, SLVT share, drop maps),
the floorplan checks passed on all three routed databases, and each of the
17 release 1.1 cases failed on the released RTL (``make eco-bench-released``).
The ECO's routed DEF of this run equals the one of run ``eco_full`` line for
line, apart from its header.

Figures
-------

===================================  =========================================  ======================  ============
Target                               This run                                   Before                  Difference
===================================  =========================================  ======================  ============
Setup at SS, partition / top / flat  +83.6 / +91.7 / +74.5 ps (ECO's top)       +83.6 / +91.8 / +73.9   top -0.1 ps,
                                                                                (``release_1.0``)       flat +0.6 ps
Hold at FF, partition / top / flat   +2.8 / +8.5 / +12.9 ps (ECO's top)         +2.8 / +8.2 / +12.9     top +0.3 ps
Released top in this run             +91.8 ps setup SS, +8.2 ps hold FF,        the same                none
                                     flat +73.9 / +12.9 ps
Throughput, latency                  8.000 lookups a cycle, 8 cycles            the same                none
``core_clk`` insertion and skew,     451.4 and 50.7 ps SS, 325.6 and 73.4 ps    451.4 and 51.1,         skew -0.4 and
flat (ECO's top)                     FF                                         325.6 and 73.6          -0.2 ps
SLVT share, top / block              4.27% / 2.34%                              4.31% / 2.34%           top -0.04
Static drop, top at peak; whole at   1.29%; 1.77% VDD, 1.93% VSS                the same                none
1.25 times peak
Mutants, partition / top / ECO       30 and 19 / 29 and 20 / 29 and 20          30 and 19 / 29 and 20   ECO new
Coverage, ECO's top                  99.5% of lines, 99.3% of branches          99.1% and 98.7% (top)   +0.4 and +0.6
Logic cells synthesized              9,175 / 6,027 / 6,217 (ECO)                9,175 / 6,027           ECO +190
Cells routed, top                    15,117 (ECO), 14,951 (released)            14,951                  +166
ECO goals                            348 added, 182 removed, 0 moved or         trial ``eco_full``      nets -1
                                     resized, 766 nets rerouted                 (767 nets)
Die and outline                      121,706 um2, 19,509.79 um2                 the same                none
===================================  =========================================  ======================  ============

Hand-off
--------

``make handoff`` built release 1.1's set from the ECO's database: 37 files,
the manifest naming commit 8f89560 with a clean tree. Every view was read
back, and the checks passed: the top's abstract against the ECO's routed
database and against release 1.0's (1,721 pins, 1,901 shapes, outline 604 by
201.5 um in both), the top's SS Liberty against flat timing within 10 ps
(worst gaps -7.0 and -2.2 ps), and the drop maps with their tiles.

What was not run
----------------

``make model`` and ``make ci`` are not part of this run. ``make model`` ran
before the RTL patch was tested (specification, section Protocol model), and
``make ci`` passed in a fresh clone at commit 634c66e in 9 min 59 s, and the
commits between it and 8f89560 change only run records and the tool notes.
The picture of the ECO's cells was drawn in the working checkout by ``make
eco-image``, whose target was committed after this release (799bf4c).
