Mutant survivors and the tests that answer them
===============================================

The mutants check of the sign-off command was run on ``nhu_top`` with two
threads, first on the testbench as it stood and then after each change. The
draw of the CI configuration (default seed) left five survivors. A second draw
(``--seed 2``) was run to look for further weak spots and left six. Every
survivor except those that no port can reach now fails a run.

The partition ``nhu_replica`` is tested where it stands, as ``dut.u_replica0``
of the same testbench, and has a draw of its own. Its whole sign-off run
(``replica_full``) left four survivors in the default draw, all in the
readback and write arbitration of ``nhu_replica.sv``. Three now fail the
readback run. The fourth, and the two queue survivors of the top's second
draw, cannot be reached from the ports and are answered by proofs in
``make unit``.

Results
-------

===========================  =====================  ====================  ===========
Draw                         All modules (bar 26)   Control (bar 14)      Time
===========================  =====================  ====================  ===========
Default, before              26 of 30 (86.7%)       19 of 20 (95.0%)      464 s
Default, after               29 of 30 (96.7%)       20 of 20 (100%)       276 s
Seed 2, before               25 of 30 (83.3%)       19 of 20 (95.0%)      438 s
Seed 2, after                29 of 30 (96.7%)       19 of 20 (95.0%)      267 s
Partition, before            29 of 30 (96.7%)       17 of 20 (85.0%)      345 s
Partition, after             30 of 30 (100%)        19 of 20 (95.0%)      80 s
===========================  =====================  ====================  ===========

The partition rows are the runs ``replica_full`` (the whole sign-off run) and
``mut_replica`` (``--only lock,design,bench,mutants``, four threads). With the
readback test added, the top was run again with four threads: the default
draw (``mut_top``) still catches 29 of 30 and 20 of 20 in 184 s, with coverage
at 99.08% of lines (859 of 867) and 98.66% of branches (295 of 299), and the
second draw (``mut_top_seed2``) still catches 29 of 30 and 19 of 20 in 157 s.
Its two survivors are the queue mutants below.

Lines from the last default draw::

    PASS  mutants      2 of 2 items passed, 276 s
            note: survivor 30 (all): rtl/nhu_staging.sv:70: 'buffer_state[0] == BUFFER_COMMITTED' stuck at 1,
            in the logic of u_staging_control.offered_buffer

With the new tests, ``signoff run --only lock,design,bench`` passes in 32 s
(build included) and ``--only coverage`` reaches 99.1% of lines and 98.7% of
branches.

Lines from the partition's draw, before (``replica_full``) and after
(``mut_replica``)::

    survivor 0 (all): rtl/nhu_replica.sv:438: bit 0 of the value after 'if (reset) begin' stuck at 1,
        in the logic of rdbk_wait
    survivor 102 (control): rtl/nhu_replica.sv:248: 'rdbk_bank == BANK_BITS'(b)' stuck at 1, in the logic of enc_enable
    survivor 104 (control): rtl/nhu_replica.sv:185: gen_lane[1].u_lane.u_adj_queue.u_head.data_out[0] stuck at 0
        in 'upd_bank == adj_bank[l]', in the logic of adj_request
    survivor 106 (control): rtl/nhu_replica.sv:437: rdbk_wait[0] inverted

    PASS  mutants      2 of 2 items passed, 80 s
            note: survivor 104 (control): rtl/nhu_replica.sv:185: gen_lane[1].u_lane.u_adj_queue.u_head.data_out[0]
            stuck at 0 in 'upd_bank == adj_bank[l]', in the logic of adj_request

Survivors and tests
-------------------

Each new test was first seen to fail on a private copy of the RTL with the
survivor planted by hand (``BENCH_RTL`` of ``tb/run_bench.sh`` points the bench
at the copy). Where the draw names one unrolled instance, the planted copy was
made for that instance and for the whole loop.

=====================================================  ===========================================================  ==========
Survivor                                               Test added                                                   Run
=====================================================  ===========================================================  ==========
``u_replica2.enc_write``, bank bit stuck at 0          Address walk: entries at macro address 0 and every power of  batches
(line 246), and ``u_enc_bank0_slot0`` address bit 0    two in both banks of both tables, banks written upwards and
stuck at 1                                             downwards by turns, looked up on every lane in both slots
                                                       and read back
Retire popcount of epoch 1, bit 3 stuck at 0 in        Eight retires of one epoch in one cycle against counts of    review
``total_retires``                                      zero (each epoch) and three, then real ones against twelve
``ECC_COLUMN`` constant, bit 0 inverted, adjacency     A single error on every bit of every stored word, looked up  ecc
decoder of lane 1 in ``u_replica2``                    on every lane
``rdbk_slot == s`` stuck at 1 in ``enc_enable``        Readbacks of the idle slot in every bank of both tables and  readback
                                                       every replica, in both epochs, under full offer with the
                                                       lookup timing kept exact
``inject_mask`` term stuck at 0 (seed 2)               Every bit of both INJECT fields injected once, and every     ecc
                                                       injected word read back from its slot
``check_bit_error`` term stuck at 0 (seed 2)           Check bits are part of the single-error sweep                ecc
``counting`` set by a CONTROL write of 0 (seed 2)      After a core reset, a CONTROL write with the lanes off must  core_reset
                                                       leave ``STATUS.COUNTING`` clear
Adjacency read data bit stuck at 1 (seed 2)            ``CORRECTED`` and ``UNCORRECTABLE`` compared with the model  all
                                                       at the end of every run
``rdbk_wait`` bit 0 loaded as 1 (partition,            Readbacks of the live slot while lane 0 of the replica       readback
survivor 0) and read inverted (survivor 106)           reads the macro three cycles in four, for both tables,
                                                       with the free cycle at each of the four phases. The
                                                       readback must go in a free cycle and delay no lookup.
``rdbk_bank == b`` stuck at 1 in ``enc_rdbk``          Readbacks of the live slot of each encapsulation bank while  readback
(partition, survivor 102, bank 0 and slot 1)           both lanes of the replica use the other bank, in both
                                                       epochs. No lookup may be delayed.
Lane 1 bank bit stuck at 0 in the write check of       None reaches it: the write guard proof below                 unit
``adj_request`` (partition, survivor 104)
=====================================================  ===========================================================  ==========

The three partition survivors change the cycle in which the lookups give way
to a readback. Both ``rdbk_wait`` mutants hold the lookups after two
blocked cycles in place of four, and the bank mutant blocks a readback of
encapsulation bank 1 in slot 1 on lookups of bank 0. The bench's timing model
does not model the readback arbiter, so ``entry_read`` takes a third mode,
``READ_MACRO_FREE``, for traffic that leaves the read macro free at least one
cycle in four. The real design then never holds a lookup, and the model stays
exact through the readback. The planted copies are kept as
``tests/cases/bench_readback_*.patch`` (``bank_slot1`` is the drawn instance,
``bank_any`` the whole loop). Each fails the readback run, for example::

    MISMATCH in cycle 7325: lane 0: lookup of index 61 accepted in cycle 7316 returned after 9 cycles, expected 8
    MISMATCH in cycle 7228: lane 1: lookup of index 61 accepted in cycle 7214 returned after 14 cycles, expected 13

A patch is applied to a copy of ``rtl/`` and the run pointed at it::

    mkdir -p build/mut/copy && cp rtl/*.sv build/mut/copy/
    patch -p1 -d build/mut/copy < tests/cases/bench_readback_wait_one.patch
    BENCH_RTL=build/mut/copy BENCH_BUILD=$PWD/build/mut/bench tb/run_bench.sh readback

The idle-slot readbacks only show a fault when the bench predicts every lookup
latency, so ``entry_read`` takes an exact mode. It waits until no lookup that
could read the slot is in flight and keeps the timing model running. A pause of
60 cycles in traffic lets the model restart from empty queues first, because
after any readback it stays loose for as long as traffic is continuous.

The single-error sweep needs 160 injections. Each batch carries two, one in the
broadcast and one in the replay, which a held lookup keeps waiting until the
second INJECT write has arrived. Consecutive batches write different entries,
so the error left in the old slot goes live at the next flip. A correctable
error beside another in the same lookup changes nothing at the lanes, so each
injected word is also read back.

What is left
------------

``offered_buffer`` (default draw, survivor 30). The mutant differs only while
buffer 1 is committed alone and ``first_committed`` names buffer 0. That needs
both buffers committed at once, which the sequencer never allows, because it
takes a committed batch in the cycle after the commit whenever no buffer is
applying, and a parity error frees a waiting buffer at once. The proof in
``make unit`` (staging order) shows the state unreachable for any inputs of the
ring side with ``abc pdr`` in about 1 s, and fails in 5 steps when
``first_committed`` is loaded inverted.

``spare_push`` in ``nhu_replica_queue`` (seed 2, survivors 25 and 96, still
survivors in ``mut_top_seed2``). The mutant reloads the spare entry that the
next push would use, which holds data only when the queue holds all five
entries. The occupancy proof below shows that no queue of either lane ever
holds more than four lookups.

Write check of lane 1 in ``adj_request`` (partition, survivor 104). The mutant
changes the request only while an entry write is in the partition's input
register with the slot of a lookup at the adjacency head. The write guard
proof below shows that this never happens.

Both rest on one assumption at the update port. A slot is written only while
no lookup of its epoch has been accepted and not yet returned, and never in
the cycle that accepts a lookup of that epoch. The interface specification
(section Requests that meet) gives this as the rule that an entry write and a
lookup never meet. It holds because the sequencer writes the idle slot only
after its count has drained, and a lookup is retired no earlier than the cycle
after its response. A duplicate or early retire breaks it, as the interface
specification (section Retire reports) says, and then these mutants can be
reached.

Queue proofs
------------

``tb/unit/nhu_replica_queues.sby`` runs on ``nhu_replica`` with every input
free: both lanes, ``stamp_hold``, resets at any time, and the update bus with
writes, reads at any rate, flips and lane enables. The macros' read data is a
free input in every cycle. The stage register is taken as an enable register
(``tb/unit/nhu_replica_stage_enable.sv``), which is what its clock gate makes
of it, because the proofs run on one clock. ``rtl/nhu_replica_stage.sv``
itself is therefore not under these proofs.

================  =========================================================  ===================  =================================
Task              Content                                                    Engine               Planted fault that fails it
================  =========================================================  ===================  =================================
guard             One lookup is watched, chosen freely and marked by bit 0   k-induction, depth   ``unit_flip_stamp``: lookups in the
                  of its tag. Under the assumption above for that lookup,    16                   cycle of a flip stamped with the
                  no entry write meets it at either queue head in the slot                        new epoch (epoch helper, step 7).
                  it reads. Every lookup can be the watched one. Helper                           ``unit_six_credits``: a sixth
                  invariants: the pointers of each queue, credits equal to                        credit (credit bound, step 11)
                  the lookups ahead of the encapsulation arbiter, and the
                  watched lookup in exactly one place with its epoch until
                  its response
occupancy         With the result of the guard as an assumption on every     ``abc pdr``          ``unit_six_credits``: lane 1's
                  queue head, each of the four queues holds at most four                          adjacency queue holds five
                  lookups                                                                         entries at step 13
guard_cover       A write beside the watched lookup at each head (steps 7    ``smtbmc`` cover     none, a reachability check
                  and 10) and its response (step 14) are reachable
occupancy_cover   Four lookups in a queue (steps 11 and 15) and a write      ``smtbmc`` cover     none, a reachability check
                  beside waiting lookups (step 10) are reachable
================  =========================================================  ===================  =================================

All four tasks pass in 19 s with two processes. In ``make unit-faults`` the
``flip_stamp`` case takes over four minutes, because the occupancy task still
runs to its pass (250 s, close to the 300 s limit of a unit check) after the
guard has failed. A first attempt, one proof that counted the lookups in
flight per epoch at the ports, did not finish in 10 minutes with ``abc pdr``.

Run times
---------

Wall times on a shared machine with two threads, and simulated time of each run:

==============  =======  ==========
Run             Wall     Simulated
==============  =======  ==========
workload        0.34 s   12.4 us
conflicts       0.34 s   13.7 us
batches         1.03 s   55.3 us
readback        1.00 s   27.3 us
registers       0.28 s   13.6 us
ecc             2.37 s   130.8 us
core_reset      0.40 s   28.8 us
review          1.20 s   58.1 us
ring            0.12 s   5.5 us
Total           7.21 s
==============  =======  ==========

The live-slot readbacks added 10.5 us to the readback run. The sign-off bench
check of ``mut_replica``, with its build, took 39 s.

The watchdog was raised from 150 us to 350 us because the ecc run grew from
70 us to 131 us.

Unit benches
------------

``make -f tb/unit.mk unit`` builds and runs four checks outside the sign-off
bench. ``make -f tb/unit.mk unit-faults`` applies each patch
``tests/cases/unit_*.patch`` to a private copy of ``rtl/`` under
``build/unit/fault_*`` and expects ``unit`` to fail on it.

==================  ==========================================================  ===============================
Check               Content                                                     Planted fault that fails it
==================  ==========================================================  ===============================
drain_tracker       ``nhu_drain_tracker`` alone: a stamp and a duplicate        ``unit_net_delta``: underflow
                    retire of one epoch at count zero in one cycle must set     judged on the net delta (count
                    ``retire_underflow`` and leave a count of one, eight-       0 where 1 is expected)
                    retire bursts, 41,209 cycles of random events against a
                    cycle reference, the stop level and a reset in traffic
apply_parity        ``nhu_top`` with a staging macro model that flips bit 6 of  ``unit_parity_ignored``,
                    a marked word after its first or second read, so the        ``unit_queue_kept``,
                    broadcast and the replay each stop on ``APPLY_PARITY``      ``unit_loaded_kept``
                    with a batch queued: no flip in the broadcast case, the
                    queued batch discarded, ``TABLES_LOADED`` cleared, commits
                    refused until the error is cleared, the failed batch
                    reloaded and both slots equal again
staging order       The proof described above                                   ``unit_first_inverted``
replica queues      The queue proofs described above                            ``unit_six_credits``,
                                                                                ``unit_flip_stamp``
==================  ==========================================================  ===============================

The parity abort cannot be caused from the ports, so the sign-off bench covers
only the staging parity error with a queued batch (ecc run). The unit bench
takes the case in its place.

Continuous integration
----------------------

``make signoff-function`` now also runs the partition's mutants
(``--only lock,design,bench,mutants`` on ``nhu_replica``). That command took
81 s with four threads (``mut_replica``), of which the mutants check took 80 s
alongside the bench. ``make unit`` gains the queue proofs (19 s). The whole of
``make ci`` was not run for this change, because it rebuilds the partition's
placement. From these figures it stays well inside 20 minutes.

