Release 1.2
===========

Release 1.2 is built from commit 729d130. It adds the 1.2 GHz grade of
release 1.1 (record *1.2 GHz grade*) and keeps releases 1.0 and 1.1 built
and signed off beside it. The run below started from a fresh clone of that
commit with an empty ``build/`` folder inside the clone and an empty home
folder, with nothing in the environment but the search path, the kit and
flow folders and the Python that carries the KLayout module.

Commands
--------

::

    git clone <repository> nhu && cd nhu
    env -i HOME=<empty folder> PATH=$PATH PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
      make signoff SIGNOFF_RECORD=--release
    env -i HOME=<empty folder> PATH=$PATH PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE \
      make handoff

The machine had 15 cores. The sign-off runs used 8 threads, the partitions'
flows 8, the tops' flows and the ECO stages 4.

=================  ==========  ===========
Step               Exit code   Wall time
=================  ==========  ===========
``make signoff``   0           81 min 26 s
``make handoff``   0           2 min 21 s
=================  ==========  ===========

Sign-off
--------

Lines of the run::

    SIGNOFF PASS nhu_replica: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS nhu_top-underflow_block: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS nhu_replica_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nhu_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` item passed at every level against the committed
``runs/signoff.csv``. The floorplan checks passed on the routed databases,
the project checks passed on the released top, on the ECO's top and on the
grade's top (``make grade-checks``: both floorplan checks, scan shift, the
four-state run, flat timing, the SLVT share, the drop maps and the lane input
check), and each release 1.1 case failed on the released RTL. The routed
DEFs of the grade's partition and top and of the ECO's top equal those of
the working tree's runs (``speed_1200``, ``eco_full``) apart from their
headers.

``make handoff`` built both sets. The grade's manifest reads ``grade 1.2
GHz, release 1.2, core_clk period 833 ps as in its 6 functional SDC files``
and ``commit 729d130..., tree clean``. Both grade abstracts matched their
own databases and release 1.0's, and the partition cell inside the grade's
merged GDS equalled the set's partition GDS.

Figures against release 1.1
---------------------------

=====================================  ============================  ==============================
Figure                                 Release 1.1 (1.0 GHz)         Release 1.2 grade (1.2 GHz)
=====================================  ============================  ==============================
Core clock                             1000 ps                       833 ps
Setup at SS, partition / top / flat    +83.6 / +91.7 / +74.5 ps      +14.8 / +2.9 / +1.5 ps
Hold at FF, partition / top / flat     +2.8 / +8.5 / +12.9 ps        +9.4 / +5.2 / +11.1 ps
Insertion / skew, SS                   451 / 51 ps                   465 / 60 ps
Insertion / skew, FF                   326 / 73 ps                   319 / 61 ps
SLVT share, partition / top / block    1.78% / 4.27% / 2.34%         2.28% / 8.21% / 3.57%
Drop at peak, top / partition          1.29% / 0.26%                 1.54% / 0.31%
Drop at 1.25 times peak, whole         1.77% VDD, 1.93% VSS          2.12% VDD, 2.31% VSS
Power, block / partition               303.5 / 70.2 mW               363.0 / 84.0 mW
Cells routed, partition / top's own    13,006 / 15,117               14,446 / 15,987
Partition utilization                  54.00%                        54.08%
Throughput, latency                    8 lookups a cycle, 8 cycles   8 lookups a cycle, 8 cycles
Mutants, top / partition               29 and 20 / 30 and 19         29 and 20 / 30 and 19
Pins and outline                       release 1.0's                 release 1.0's
=====================================  ============================  ==============================

Release 1.1's figures are those of run ``release_1.1`` and were met again
in this run. The release's own levels and the ECO's top rebuilt to the same
databases as in release 1.1.

What was not run
----------------

The grade's power at 1.0 GHz was not run. DRC runs on sampled windows, and
the kit has no antenna rules. The bad inputs of the hand-off's SDC, Liberty
and label read-backs were not run again after the hand-off was
parameterized.
