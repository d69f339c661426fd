Four-bank derivative: drain check under full offer and the access window
========================================================================

Two weaknesses of revision B1's testbench were carried into the
derivative's. Its drain check case pauses traffic until the live epoch has
drained, because only a count of zero lets a false retire underflow and stop
the batch ahead in its drain wait. Its core reset case cannot tell a clear on
its way from the reset's own clear. The access listing also counted over a
window of the testbench's own, while sign-off now times power over the window
that the workload run's figures ``window_start_ns`` and ``window_end_ns``
mark. The runs below are on the working tree over commit 3f9a1f6, with the
RTL of ``derivative/b4/rtl.patch`` unchanged.

Drain check under full offer
----------------------------

The case ``check_traffic`` of the count clear run (``derivative/b4/bench.patch``)
offers a lookup on all eight lanes in every cycle from the first commit to
the end. A batch waits in its drain wait for one held lookup of epoch x, and
a second batch is queued behind it. One report of the other epoch is lost,
and the held retire is released. The second batch flips to x, and a false
retire of x is placed in the count update that takes the first stamps of x
(partition 0's lookups accepted in cycle f + 4). Because retires are
subtracted first, it underflows and stops that batch in its drain wait with
its flip sent. Its epoch's count is then left at the lost report, so the next
batch waits in its drain check while x takes stamps and retires. The case
checks against the reference model the flip cycle, ``STATUS`` (``BUSY``,
``DRAINING``, ``EPOCH``, the buffers), ``ERROR`` (``DRAIN_TIMEOUT`` without an
underflow), the idle count held at one and read twice, a non-zero live count,
the batch unwritten in both slots during the wait, software's clear, the batch
in both slots afterwards and both counts once traffic stops. It passes in
both epoch orders, alone and in the full run, at 7.99 lookups a cycle.

The fault it aims at, kept as ``tests/cases/bench_check_traffic_net_delta.patch``,
judges the underflow on the count with the update's stamps added (a net
delta). Applied to a copy of ``build/b4/src/rtl`` and run with
``BENCH_RTL`` pointing at it, the case fails::

    MISMATCH in cycle 22354: STATUS 074f: a batch is still busy after the underflow

The real RTL passes. Every other run of the derivative's testbench passes on
that fault, revision B1's drain check case and the review run's false retire
sweep included. The sweep accepts an underflow with a count of one or a
cancel with a count of zero at each offset and only asks for one change over
the offsets, so a net delta moves the change by one offset without failing.

Core reset and a clear on its way
---------------------------------

No case was added. The interface specification (section In-flight count
clear) now gives the reason no port can tell the two apart: the clear keeps
no state of its own, everything a zero count could start is reset in the same
cycle as the counts, and the write's response is formed before the clear's
update. A replay write that reaches the tables before the reset shows at the
ports, but only when the clear has already taken effect.

Access listing over the sign-off window
---------------------------------------

``make b4-access`` counted while a flag of the testbench was high, which it
raised and lowered in the bench's clock task. That window has the length of
the figures' window but is not tied to it. Each macro's counter now keeps the
edges of the workload and counts those whose time lies within
``window_start_ns`` and ``window_end_ns`` as printed, and the script fails when
a line was counted over another window (seen to fail with
``tests/cases/b4_access_moved_window.sed``, which moves the printed start by
1 ns). The busiest macro moved by one access:

=================================  ===================  ===================
Figure                             Testbench's window   Figures' window
=================================  ===================  ===================
Window                             6,499 cycles         14,400 to 20,899 ns
Busiest fakeram7_128x64            1,740, 0.2677        1,739, 0.2676
Busiest fakeram_256x128            0.0148               0.0148
Macro accesses a cycle, all 98     24.114               24.114
=================================  ===================  ===================

The busiest 128x64 is ``u_replica1.u_adj_bank0_slot1.u_macro`` (and its
twin in ``u_replica3``), inside the one half on which the limits' 2 mW rest.

Results
-------

==========================================  ==============================================
Run                                         Result
==========================================  ==============================================
Sign-off ``lock,design,bench,coverage,``    PASS, 12 bench runs at 1,000 ps; lines 99.55%,
``mutants`` (``build/signoff/wt_bench_1``)  branches 99.36%; mutants 30 of 30 and 20 of 20
                                            caught, one proved equivalent, three set aside
                                            by rule, no survivor
``make b4-random``, seeds 13 to 20          5.685 against 6.605 lookups a cycle, +16.2%,
                                            spread 0.023 and 0.019
``make b4-access``                          PASS, figures above
``make b4-unit``                            PASS, two benches, the staging order proof and
                                            the partition queue proofs
Workload run                                8.000 lookups a cycle, latency 8
==========================================  ==============================================

The commands::

    signoff run signoff/nhu_top_b4.toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/wt_bench_1
    make b4-random
    make b4-access
    make b4-unit
    mkdir -p build/mut/copy && cp build/b4/src/rtl/*.sv build/mut/copy/
    patch -p1 -d build/mut/copy < tests/cases/bench_check_traffic_net_delta.patch
    cd build/b4/src && BENCH_RTL=$PWD/../../mut/copy BENCH_BUILD=$PWD/../../mut/bench \
      BENCH_PLUSARGS=+case=check_traffic tb/run_bench.sh count_clear

The partition's sign-off, revision B1's checks and the layout were not run. A
readback captured a cycle late without traffic (design review, row G4) is
still not tested.
