Mends of three RTL faults in every product
==========================================

Three faults of the released RTL stood in every product built from it:
release 1.0 and 1.1, the 1.2 GHz grade, revisions B and B1 and the
four-bank derivative. This record covers their mends, the cases that show
each fault and its mend, and run ``mend_1.7``, which laid out every level of
the ten configurations again from the mended sources and signed them off.
Slack is in ps, setup at SS and hold at FF.

Faults and mends
----------------

* At the edge before a core reset acts in the partition, the response stage
  of ``nhu_replica_lane`` still loaded a lookup that the reset loses, so for
  one cycle ``lane_rsp_desc``, ``lane_rsp_epoch`` and ``lane_rsp_tag`` showed
  its data while ``lane_rsp_valid`` was low. The stage's load is now gated
  with the partition's ``core_rst_n`` input, one AND a lane: the outputs keep
  the last response for that cycle and read zero from the next.
* ``nhu_sequencer`` compared ``wait_cycles == drain_limit``, so a
  ``DRAIN_LIMIT`` written below the count of a drain wait in progress was not
  seen until the 16-bit count came round, some 65,000 cycles later. Both
  comparisons are now ``>=``, which keeps the event in cycle
  ``DRAIN_LIMIT + 1`` of a wait under an unchanged limit.
* Both reset synchronizers clear asynchronously, and their outputs fed
  registers directly: the ring synchronizer drove the reset terms and clock
  gate enables of every register of ``nhu_ring_node``, and
  ``partition_reset_n`` sampled the core synchronizer. The assertion reached
  those registers at any point of the cycle and untimed. One register stage
  now sits behind each synchronizer (``ring_reset_n`` in
  ``nhu_ring_interface``, ``assert_stage_n`` in ``nhu_core_reset``), the only
  register that samples the synchronizer, and both domains take and leave
  reset one edge later (interface specification, section Clocks and resets).

The mends are patches in ``mend/`` that make applies to a copy of each
product's sources in ``build/mend``: ``release_1_0/rtl.patch`` on the
released RTL, ``release_1_1/rtl.patch`` on the copies of release 1.1,
revision B1 and the derivative. The released RTL and the patches of release
1.1, revision B1 and the derivative are unchanged, and every design file
names the mended copy.

Cases
-----

Each product's patched testbench has four cases, in a run of their own
(``+test=mend``) for releases 1.0 and 1.1, and at the end of the
``count_clear`` run for revision B1 and the derivative, whose bench lists were
full at twelve runs. ``make mend-bench-released`` runs each case alone on its
copy's RTL without the mends, where every one fails, and CI runs it. Given the
mended RTL instead (``MEND_RTL``), all sixteen pass and the target fails.

=============  ==========  =============================================================
Case           Fault       First failing line without the mends (revision B1)
=============  ==========  =============================================================
lane_hold      1           lane 0: response fields changed at edge 3 after core reset
drain_lower    2           register 03 reads 0000, expected 0020 (mask 0020)
ring_edges     3, ring     ring: output valid 0 sop 0 data 0000, expected valid 1
core_edges     3, core     0 lanes ready and 0 answering at edge 3 after core reset
=============  ==========  =============================================================

The reset checks of each existing testbench moved by the one edge that the
stages add (responses allowed through edge 3, lane data zero from edge 5,
``lane_req_ready`` low from edge 4, the domain out of reset at the fifth edge
after ``core_rst_n`` is first sampled high, ring flits dropped from the second
edge after ``ring_rst_n`` falls through the third edge at which it is sampled
high). Three stimuli moved by one flit or edge so that they test what they
tested before. With the ring stage left out, the ``core_reset``, ``ring``,
``underflow_meet`` and ``count_clear`` runs fail.

A zero-delay simulation cannot show that an assertion reaches registers
untimed, so ``make reset-paths`` times the final top at SS and lists every
register input that a synchronizer's output reaches without the stage. The
timer leaves the clear arcs of flip-flops out, so whatever a synchronizer
passes on through its clear is timed nowhere.

The first whole sign-off runs of the mended tops kept a new mutant alive
(110, control): bit 9 of the drain wait count's increment stuck at 1, which
times a wait out within a few cycles under any limit up to 512, where the
equality had caught it. ``drain_lower`` now first runs a wait under
``DRAIN_LIMIT`` = 300 and reads ``ERROR`` and ``STATUS`` clear about 20
cycles into it and set about 100 cycles later; with the mutant planted it
fails in every copy (``register 03 reads 0020, expected 0000``).

``make reset-paths`` on release 1.6's routed tops and on the mended ones (SS,
final netlist and parasitics of each top):

==================================  ===========================  ===========================
Top                                 Release 1.6 (a409aab)        Run ``mend_1.7``
==================================  ===========================  ===========================
Revision B1, ring synchronizer      169 node register inputs     none; the stage feeds 170,
                                    straight, assertion untimed  worst setup +3224.4 ps,
                                                                 hold +93.7 ps
Revision B1, core synchronizer      ``partition_reset_n``        none; the stage feeds
                                    straight                     ``partition_reset_n``, worst
                                                                 setup +787.1 ps, hold +69.3 ps
Derivative                          169 and 1, as revision B1    none, as revision B1
Release 1.0, 1.1, grade, revision   not run                      none at every top
B
==================================  ===========================  ===========================

In release 1.6 the 169 ring registers and ``partition_reset_n`` took the
assertion through the synchronizer's clear, which no timing check follows;
the slack that the report lists for them is that of the synchronous release.
With the stage, only the stage itself samples the synchronizer, and both
mended reset stages are bounded to one cycle of their domain from their reset
port in every top's functional and shift constraints, as the synchronizers
are.

Layouts
-------

Every level was laid out again by its own flow from the mended sources. The
flows changed in four places, each for a cause read in this run's results:

* The six RVT XOR2 and XNOR2 cells are kept out of synthesis and repair. Their
  FF library has arcs that the SS library lacks, and the layout tool drops
  them in a session that loads both corners, so the flow's hold repair at FF
  timed them about 7 ps fast (record *Release 1.6: the four-bank
  derivative*, section Timer correlation of the derivative).
  ``make timer-correlation-b4`` now passes: every judged path and endpoint of
  the derivative is within 5 ps of sign-off, and the row of
  ``signoff/pending`` is gone.
* The routed database's slew mend buffers the net of a load pin as well as a
  driver's, at the centre of the loads. The grade's and revision B's
  partitions each had one SRAM write-data net at 320 to 340 ps of slew at a
  far load (``hold2729/A``, ``hold3026/Y``), which sign-off failed; a buffer at
  the driver, even a BUFx4f, left the far load at 339 ps.
* Release 1.0's top flow, which release 1.1 and the grade share, keeps cells
  out of the topmost row. The north pins cut the top's M5 stripes short of
  that row's rails above the partitions, so its cells drew their supply along
  about 54 um of M1 and M2 rail: with the first mended layouts, release 1.0's
  top read 18.6 mV (2.95%) of VSS drop there and release 1.1's 12.4 mV
  (1.97%), both in sign-off runs limited to the physical checks. Every gap of
  that row between its end and tap cells is now a placement blockage;
  revision B's flow keeps the row for its spare groups.
* The derivative's routed top gets a buffer ahead of ``clk_core_tap_2``,
  which flat timing read 11.8 ps before the partitions' mean at SS, past the
  taps' 10 ps. An LVT BUFx2 moved it to +10.0 ps; the SLVT one to +5.8 ps at
  SS and +2.9 ps at FF.

Release 1.1's top and revision B1's top are full layouts of their mended
sources, by release 1.0's and revision B's top flows, into ``build/top_1_1``
and ``build/top_rev_b1``. Their sign-off configurations lost the ECO's frozen
table and ceilings and the metal change's frozen start and ceilings, and
revision B1's hand-off set no longer compares its masks with revision B's.
The ECO and metal change stages stay in ``flow/eco``, ``flow/b1``,
``tools/eco.mk`` and ``tools/count_clear.mk`` and run at commit 68088ab.

With these layouts, release 1.0's top passes its drop limit at the window
(1.338% VSS against 1.9%), and its row of ``signoff/pending`` is gone.

Results
-------

Run ``mend_1.7`` ran the sign-off command on all ten configurations at
commit fdaf250 (seven configurations at 07bc6ae, which differs only in release 1.0's partition flow), partitions first, with ``--record``, in a working build whose
layouts ``make`` had built from the committed scripts. Every configuration
gave SIGNOFF PASS. Release 1.6's setup and hold come from run
``release_1.6`` (a409aab).

=============================  =========  =================  ==================  =========  ========  =================
Configuration                  Sign-off   Func setup / hold  Shift setup / hold  Power mW   Drop      Release 1.6 func
=============================  =========  =================  ==================  =========  ========  =================
``nhu_replica``                PASS       +76.1 / +14.5      +7495.8 / +14.5     72.78      0.258%    +83.6 / +2.8
``nhu_top``                    PASS       +50.0 / +12.6      +761.9 / +9.9       314.52     1.337%    +91.8 / +8.2
``nhu_top-underflow_block``    PASS       +72.7 / +16.2      +763.1 / +16.2      314.18     1.337%    +91.7 / +8.5
``nhu_replica_1200``           PASS       +29.0 / +5.5       +7582.0 / +5.5      86.55      0.308%    +41.5 / +5.7
``nhu_top_1200``               PASS       +32.6 / +4.9       +795.8 / +4.9       373.00     1.588%    +39.4 / +5.5
``nhu_replica_rev_b``          PASS       +82.1 / +5.7       +7506.8 / +5.7      72.47      0.258%    +46.4 / +5.7
``nhu_top_rev_b``              PASS       +93.8 / +7.1       +753.0 / +7.1       312.40     1.330%    +90.1 / +8.0
``nhu_top_rev_b-count_clear``  PASS       +90.5 / +8.3       +752.1 / +8.3       312.40     1.330%    +89.7 / +8.0
``nhu_replica_b4``             PASS       +57.1 / +7.0       +7465.3 / +7.0      75.43      0.304%    +76.1 / +6.7
``nhu_top_b4``                 PASS       +79.9 / +6.3       +729.3 / +6.3       324.44     1.326%    +92.9 / +6.6
=============================  =========  =================  ==================  =========  ========  =================

Mutant survivors are the known ones: the staging unit's (31) at every top,
104 in the partitions of releases 1.0 and 1.1, the grade and revision B, and
105 in the derivative's partition.

Project checks passed on every top but release 1.1's (``make
project-checks`` for release 1.0, ``eco-checks``, ``grade-checks``,
``rev-b-checks``, ``rev-b1-checks`` and ``b4-checks``), each with its floorplan checks, scan shift through the traced
chains, the four-state run, flat timing, the Vt share, the drop maps,
``reset-paths`` and, for the grade and revision B's lineage, the lane input,
hold cell and spare checks. Release 1.1's flat timing misses hold by 2.6 ps
at FF on the path from ``u_ring_interface.u_core_side.held_response_data[27]``
to ``scan_out[0]``, in both modes, where the top's own sign-off keeps
+16.2 ps; its other checks pass. Some lines:

::

  revision B1  flat   func +46.3 / +5.6 ps, shift +748.2 / +5.6 ps
  revision B1  drop   VDD 11.45 mV 1.82%, VSS 12.50 mV 1.98% whole, PASS
  derivative   flat   func +47.6 / +6.7 ps, shift +721.2 / +6.7 ps
  derivative   taps   clk_core_tap_2 +5.8 ps at SS, +2.9 ps at FF
  derivative   drop   VDD 11.89 mV 1.89%, VSS 12.48 mV 1.98% whole, PASS
  release 1.0  flat   func +63.0 / +15.6 ps
  release 1.1  flat   FAIL hold -2.6 ps in func at fast (scan_out[0])
  grade        flat   func +27.6 / +3.0 ps at 833 ps
  every top    reset_paths: PASS, 0 register inputs straight from a synchronizer

``make timer-correlation-b4`` passed (every judged path and endpoint within 5 ps, on the derivative's final layouts). ``make handoff`` built and checked the sets of release 1.1, revision B, revision B1 and the derivative, and ``handoff-cases`` passed on revision B1's and the derivative's sets (run ``mend_1.7``); the grade's set fails its port timing check (below).
``make mend-bench-released`` failed every one of the sixteen cases on the RTL
without the mends, and CI passed on a fresh clone of commit 07bc6ae with an
empty home folder in 33 min 48 s, run beside the sign-off runs.

What failed or was not run
--------------------------

* The run was made in a working build, not in a fresh clone in release mode,
  so the ten configurations are signed off but no release was made.
* The grade's hand-off set fails its port timing check at ``scan_in[1]``:
  the top's Liberty view reads 60.9 ps of setup and 156.9 ps of hold at SS
  where flat timing reads 75.4 and 144.4 ps, beyond 10 ps. The grade's
  partition has no buffer at its scan inputs, and its view lumps their load.
  The other four sets were built and checked.
* The first whole runs of the mended levels, before the last changes to the
  testbench, to the derivative's third tap and to release 1.0's partition
  pins, are not recorded: release 1.0's top failed only on the stale pending
  row of its drop, which this run's configuration no longer has, and every
  other configuration passed. Release 1.0's partition then placed its pins
  anew and the top's lane pins followed them (``lane_req_index[10]`` moved
  from 128.700 to 133.788 um), which the hand-off's pin check caught; its
  flow now places them from the frozen table of release 1.0, and every top's
  1,721 pins and release 1.0's partition's 598 are where release 1.6 has
  them.
* The SRAM paths were not listed again at the kit's TT-to-SS factor of 1.42,
  and the partition's scan input load was not measured again.
* The run time of ``make signoff`` from a clean build was not measured.
