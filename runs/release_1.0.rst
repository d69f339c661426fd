Release 1.0
===========

Release 1.0 is built from commit 3a869fe. The run below started from a fresh
clone of that commit with an empty ``build/`` folder and an empty home
folder, with nothing in the environment but the search path and the Python
that carries the KLayout module.

Commands
--------

::

    git clone <repository> nhu && cd nhu
    ln -s <empty build folder> build
    env -i HOME=<empty folder> PATH=$PATH PYTHON_EXE=$PYTHON_EXE make signoff SIGNOFF_RECORD=--record
    env -i HOME=<empty folder> PATH=$PATH PYTHON_EXE=$PYTHON_EXE make handoff

``build/`` was a link to an empty folder outside the clone, as in daily
work. The machine had 15 cores. The sign-off runs used 8 threads, the
partition's flow 8 and the top's 4.

=================  ==========  ===========
Step               Exit code   Wall time
=================  ==========  ===========
``make signoff``   0           26 min 0 s
``make handoff``   0           40 s
=================  ==========  ===========

Sign-off
--------

Lines of the run::

    SIGNOFF PASS nhu_replica: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nhu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    scan shift nhu_replica: PASS
    scan shift nhu_top: PASS
    four-state: PASS
    flat-timing: PASS
    vt-share: PASS (SLVT at most 25% of cells)
    ir-maps: PASS (whole at most 3% per rail)

Both floorplan checks passed on the routed databases. The goals item, new
with the frozen outline in the locked limits, passed at both levels. The
``record`` item does not apply to a run that writes the record, and the
record it wrote equals the committed ``runs/signoff.csv`` in every row.

Figures
-------

Every figure of the README's table was compared with this run:

===================================  =====================================  ===========  ============
Target                               This run                               ``freeze``   Difference
===================================  =====================================  ===========  ============
Setup at SS, partition / top / flat  +83.6 / +91.8 / +73.9 ps               the same     none
Hold at FF, partition / top / flat   +2.8 / +8.2 / +12.9 ps                 the same     none
Throughput, latency                  8.000 lookups a cycle, 8 cycles        the same     none
``core_clk`` insertion and skew      451.4 and 51.1 ps SS, 325.6 and        the same     none
                                     73.6 ps FF
SLVT share                           1.78%, 4.31%, 2.34% of the block       the same     none
Partition utilization                54.00%, 122.472 by 159.3 um            the same     none
Die area (goal)                      19,509.79 and 121,706 um2              the same     none
Static drop at peak                  0.257% partition, 1.289% top           the same     none
Drop at 1.25 times peak, block       1.77% VDD, 1.93% VSS                   the same     none
Cells routed                         13,006 and 14,951, 66,975 in the       the same     none
                                     block
DRC                                  0 at both levels (sampled windows)     the same     none
Partition mutants                    30 of 30, 19 of 20                     29 and 17    new tests
Top mutants, coverage                29 of 30, 20 of 20, 99.1% lines,       the same     none
                                     98.7% branches
Power at the workload, SS            70.2 mW partition, 303.6 mW top        the same     none
===================================  =====================================  ===========  ============

The only changed figures are the partition's mutants, which the new
readback tests raised (*Mutant survivors and the tests that answer them*).

Differences
-----------

No figure of the layouts changed. The netlists, SPEF, LEF and Liberty views
of the hand-off are byte for byte those of an earlier rehearsal of the same
steps at commit 75f65c4. The GDS files differ from it in a few bytes (596
of the partition's 24.6 MB), starting with the date in the library header.
KLayout's layout comparison found both GDS files identical to the rehearsal's
in every cell, layer and shape.

Hand-off
--------

``make handoff`` wrote 37 files, 153,049,305 bytes, with the manifest
``build/handoff/manifest.tsv`` (commit 3a869fe, tree clean). Its read-back
of the abstracts and Liberty views (3 sessions) and of each level by mode and
corner (12 sessions) passed, as did the GDS read-back and the pin and outline
check of both abstracts. The top's SS Liberty view timed every port within
the 10 ps tolerance of flat timing::

    check           ports  worst gap  untimed
    input setup       256       -7.0        0
    input hold        256        6.6        0
    output setup     1459       -2.2        0
    output hold      1459        0.8        0
    port-timing: PASS

The drop tiles of 25 um repeat the maps' worst figures, 9.14 mV (1.45%) VDD
and 10.15 mV (1.61%) VSS in the top and 2.02 mV (0.32%) in the partition at
1.25 times peak.

Not run
-------

The bad inputs of the project's checks were not applied in this run. They
were each seen to fail when their check was written. ``make model`` and
``make unit-faults`` are not part of ``make signoff`` and did not run here.
