Testbench of the 1.2 GHz grade
==============================

The 1.2 GHz grade keeps the function of release 1.1, so it is tested by the
locked release 1.1 testbench on the patched copy that ``make eco-src``
builds, with the partition RTL unchanged from ``rtl/``. The bench takes its
core period from the ``+period_ns`` argument, which every run of both grade
design files sets to 0.833. The ring clock keeps its 4 ns period plus the
seed's offset (4.002, 4.004 or 4.006 ns), so the runs meet the ring-to-core
phases of the faster core clock.

Runs
----

Both runs used the sign-off command 1.6d with four threads, on the patched
copy as ``make eco-src`` left it.

::

    make eco-src
    signoff run signoff/nhu_top_1200.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/g_fn_top
    signoff run signoff/nhu_replica_1200.toml --only lock,design,bench,mutants -j 4 --out build/signoff/g_fn_replica

Every check that was run passed, and both runs ended SIGNOFF PARTIAL
because ``--only`` leaves the other checks out. Lines from the runs::

    g_fn_top      PASS  bench        15 of 15 items passed, 64 s
    g_fn_top      PASS  coverage     3 of 3 items passed, 64 s
    g_fn_top      PASS  mutants      2 of 2 items passed, 233 s
    g_fn_replica  PASS  bench        14 of 14 items passed, 50 s
    g_fn_replica  PASS  mutants      2 of 2 items passed, 123 s

All eleven runs of the bench ended with BENCH PASS in both. The partition is
tested where it stands, as the four instances of the top's bench, and the
cycle counts of the two runs agree run for run.

========================  ===========  ==================  ==================
Bench run                 Ring period  Cycles at 1000 ps   Cycles at 834 ps
                          (ns)         (``eco_full``)      (``g_fn_top``)
========================  ===========  ==================  ==================
workload, seed 1          4.004        12,362              14,338
conflicts, seed 2         4.006        13,747              15,013
batches, seed 3           4.002        55,458              64,765
readback, seed 4          4.004        27,322              31,181
registers, seed 5         4.006        13,618              15,848
ecc, seed 6               4.002        130,903             148,239
core_reset, seed 7        4.004        28,751              33,221
review, seed 8            4.006        58,162              62,115
ring, seed 9              4.002        5,518               6,434
underflow, seed 10        4.004        142,247             164,449
underflow_meet, seed 11   4.006        66,193              74,382
========================  ===========  ==================  ==================

Simulated core period
---------------------

The logs show a core period of 834 ps, not 833 ps. The workload run of
``g_fn_top`` reports::

    SIGNOFF clock core_clk 0.834000 14338
    SIGNOFF reset 11948.678 11958.686

and the bench's clock item reads "period_ns is 0.833; the runs applied
0.834 ns". Its 14,338 cycles took 11,958.7 ns, 834.1 ps each. The bench
toggles the clock every half period (416.5 ps), and the sign-off command
builds it with its default time scale of 1ns/1ps, so every half period is
rounded to 417 ps. The command accepts a period within 1%, so the item
passed with the core clock 0.12% slow (1.199 GHz).

The fix is the bench key ``"timescale": "1ns/100fs"`` in
``designs/nhu_top_1200.json`` and ``designs/nhu_replica_1200.json``. Runs
``g_fn_ts_top`` and ``g_fn_ts_replica`` repeated the two runs, without the
lock check, on copies of both design files in ``build/g_fn/timescale`` that
add only this key. They applied 0.833 ns ("the runs applied 0.833 ns"), the
workload's 14,245 cycles took 11,866.6 ns (833.0 ps each), every bench run
passed, and coverage and every mutant verdict were those of ``g_fn_top`` and
``g_fn_replica``. Both design files now carry the key, and the whole
sign-off runs of the grade (``replica_1200_full`` and ``top_1200_full`` in
the record *1.2 GHz grade*) report ``SIGNOFF clock core_clk 0.833000`` for
the workload run.

The bench sends its timed ring packets only where the last flit lands at
least 15% of a period from a core edge, and it predicts that edge with the
period argument. At 834 ps the prediction drifts by 1 ps per core cycle,
about 25 to 30 ps over the five or six flits of these packets, which stays
inside the 125 ps margin.

Ring and core phases
--------------------

At 833 ps, 24 core cycles (19.992 ns) nearly equal five ring cycles, so in
each such pattern the ring's rising edges fall at five core phases about
167 ps apart. The seed's offset slides the pattern by 18, 28 or 38 ps every
24 cycles, so the ring edge passes every core phase within about ten
patterns (190 ns). The shortest run (ring, seed 9, 5.37 us) passes it about
29 times. At the 834 ps of ``g_fn_top`` the slide is -6, +4 and +14 ps,
and the slowest sweep takes about 42 patterns (0.83 us), which every run
still exceeds several times. These figures are worked out from the periods
in the logs. The bench does not report the phases it met.

Throughput, latency and activity
--------------------------------

The workload run measures throughput over the window in which every lane is
offered a lookup in every cycle, and latency as the worst request-to-response
time in cycles.

=========================================  ===============  ===============  ================
Figure (workload, seed 1)                  ``eco_full``     ``g_fn_top``     ``g_fn_ts_top``
                                           (1000 ps)        (834 ps)         (833 ps)
=========================================  ===============  ===============  ================
Lookups per cycle in the window            8.000            8.000            8.000
Worst latency (cycles)                     8                8                8
Window length (cycles)                     6,499            7,584            7,472
Lookups in the window                      51,992           60,672           59,776
Block rate in the window (G lookups/s)     8.00             9.59             9.60
Whole run (cycles)                         12,362           14,338           14,245
Whole run (ns)                             12,363.1         11,958.7         11,866.6
Lookups in the whole run                   52,624           61,304           60,416
Lookups per cycle, whole run               4.257            4.276            4.241
Lookups per ns, whole run                  4.26             5.13             5.09
=========================================  ===============  ===============  ================

Throughput and latency hold their limits (8 lookups a cycle, 12 cycles) at
the same figures as release 1.1. The run's length in nanoseconds changes
little (11.87 against 12.36 us), because much of it is ring traffic on the
unchanged ring clock, so it takes about 15% more core cycles. The bench
converts the window's cycles to nanoseconds with the period argument, so in
``g_fn_top`` its window figures (4,163 to 10,481 ns) are about 0.1% short of
simulated time.

Neither grade configuration sets a power window, so sign-off's power check
will take the whole workload run as its activity. Per core cycle that run
offers the same lookups as at release 1.1 (4.24 against 4.26), and per
nanosecond 20% more (5.09 against 4.26 in ``g_fn_ts_top``), which is the
clock ratio. The power check itself was not run, because it needs the
grade's routed netlist.

Mutants and coverage
--------------------

===============================  ======================  ==================  ======================
Figure                           Release 1.1             ``g_fn_top`` and    ``g_fn_ts_top`` and
                                                         ``g_fn_replica``    ``g_fn_ts_replica``
===============================  ======================  ==================  ======================
Top, all modules (bar 26 of 30)  29 (``eco_full``)       29                  29
Top, control (bar 14 of 20)      20 (``eco_full``)       20                  20
Partition, all modules           30 (``release_1.1``)    30                  30
Partition, control               19 (``release_1.1``)    19                  19
Lines covered, top               870 of 874              870 of 874          870 of 874
                                 (``eco_full``)
Branches covered, top            300 of 302              300 of 302          300 of 302
                                 (``eco_full``)
===============================  ======================  ==================  ======================

Both draws are release 1.1's, mutant for mutant, with the same verdicts
(compared with ``eco_full`` for the top and ``mut_replica`` for the
partition). No new survivor appeared. The two that remain are known::

    survivor 30 (all): .../eco/underflow_block/src/rtl/nhu_staging.sv:70: 'buffer_state[0] == BUFFER_COMMITTED' stuck at 1, in the logic of u_staging_control.offered_buffer
    survivor 104 (control): rtl/nhu_replica.sv:185: gen_lane[1].u_lane.u_adj_queue.u_head.data_out[0] stuck at 0 in 'upd_bank == adj_bank[l]', in the logic of adj_request

The first needs both staging buffers committed at once and the second an
entry write that meets a lookup of its slot. The proofs of ``make unit``
show both states unreachable, as the record *Mutant survivors and the tests
that answer them* describes. The lines left uncovered are the same four as
in ``eco_full`` (``nhu_sequencer.sv`` lines 194 and 195, the default arm of
a case, and ``nhu_staging.sv`` lines 70 and 71, the branch of survivor 30).

What was not run
----------------

- Gate-level simulation (``gatesim``) and power in these runs, which need
  the grade's synthesized and routed netlists. The whole sign-off runs of
  the grade ran both later and passed (record *1.2 GHz grade*).
- Coverage in the partition's own configuration. The top's coverage run
  takes in the partition RTL as well.
- The proofs of ``make unit``, which were not rerun for this record. They do
  not depend on the clock period.
- The lock check in ``g_fn_ts_top`` and ``g_fn_ts_replica``, whose design
  files are copies outside the project and serve only to test the time scale.

The bench runs on RTL without delays, so it shows that the function and the
cycle figures hold at the grade's period and ring phases. Whether the layout
meets 833 ps is a matter for sign-off's timing checks.
