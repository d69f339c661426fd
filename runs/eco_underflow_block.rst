ECO underflow_block (release 1.1)
=================================

Release 1.1 stops updates while ``ERROR.RETIRE_UNDERFLOW`` is set (interface
specification, section Retire underflow block). It was made as an ECO on the
routed top of release 1.0. The released RTL, testbench and layout scripts are
unchanged. ``eco/underflow_block/`` holds the patches of the RTL, the
testbench and the reference model, which ``make eco-src`` applies to a copy
under ``build/eco/underflow_block/src``. The layout stages run on
``6_final.odb`` of the released top, each writing a database of its own, with
four threads (``make eco-gds``). Figures are from run ``eco_full`` (the whole
sign-off run of ``signoff/nhu_top-underflow_block.toml``, commit 710ef6d,
with ``--record``) and the project checks of ``make eco-checks`` on that
database, unless another run is named.

Patch
-----

The patched RTL was synthesized with the released recipe and settings. Its
netlist was compared with the released one register by register by the
equivalence checker (``make eco-diff``): 68 of 6,799 compare points differ,
all of them data inputs of registers, and none is a port, a macro input or a
clock.

=====================================  =========  =============================================
Registers                              Bits       Cause
=====================================  =========  =============================================
``u_sequencer`` state, epoch           4          stop in every busy state, flip rule
``u_sequencer`` read pipeline          12         stop kills the staging reads
(read_enable, read_address, data,
word and code valid)
``u_sequencer`` last_address, checked  9          ``batch_ready`` is blocked
``u_sequencer`` bus_valid              1          no write or flip issued under the block
``u_staging_control``                  25         commits refused, committed buffers freed
(buffer states and lengths,
first_committed, commit_refused,
staging_error)
``u_status`` inject                    16         cleared only by a write that is issued
``u_status`` tables_loaded             1          cleared by the underflow event
=====================================  =========  =============================================

The fan-in cones of these registers, back to register outputs, were taken
from the new netlist (``scripts/eco_cones.py``): 348 cells (137 of the
sequencer, 144 of the staging control, 67 of the status unit) and 348 nets,
fed by 105 existing register and macro outputs. The netlist stage put them
into the database under the prefix ``ub_``, moved the 68 data pins onto them
and removed the 182 gates that were left without a load, among them the hold
and repair buffers of the old cones.

Layout
------

====================  =======================================================================
Stage                 Result
====================  =======================================================================
``eco_1_netlist``     68 endpoints, 348 cells added, 182 removed
``eco_2_place``       every other cell held; 1,024 filler cells taken out near the new cells;
                      three new cells legalized more than twelve rows from their start, the
                      farthest by 3.8 um; repair of slew and capacitance added no cell
``eco_3_route``       453 changed nets routed; 584 nets with new wiring, of which 131
                      neighbours and no clock net (the RVT trial moved one gated clock
                      branch, ``clknet_0__02483_``); 0 violations after three passes
``eco_4_timing``      every endpoint timed at SS and FF; two endpoints within 30 ps of a
                      hold miss moved (staging macro addresses, 19.4 to 17.9 ps and
                      23.1 to 21.5 ps); no new hold miss, no hold buffer
``eco_5_fill``        1,030 filler cells
====================  =======================================================================

The route counts every rerouted net instead of holding the others. Sign-off
counts 766 rerouted nets, under the ceiling of 800 set from the trial route
(767). The worst hold path of the top is the trunk bank 0 into
``u_replica0`` at FF, as in release 1.0, and it moved from 8.2 to 8.5 ps.

The picture shows the new cells (green) among the top's cells in the west
column.

.. image:: eco_underflow_block.png

Setup of the new cones
----------------------

Synthesis maps the cones with wires estimated by fan-out, and the cone of
``buffer_length`` came out fifteen gates deep. In RVT, as synthesized, the
ECO's top passed sign-off with setup +44.7 ps at SS (run ``eco_full_try``),
and flat timing read +17.2 ps, both on the path from
``u_sequencer.state[2]`` to ``u_staging_control.buffer_length[16]``. A
repair of the new cells alone with the router's setup repair was tried next.
It resized 77 cells, but the layout's timer then read required times on the
unchanged capture path 127 ps away from the session before the repair, so
the result could not be judged, and the attempt was dropped. The netlist
stage now takes the patch's RVT cells in LVT, the plan's base Vt, with the
same footprints (345 cells; three SLVT cells stay).

==============================  ===========  ===========  ===========
Setup at SS, func               Release 1.0  ECO in RVT   ECO in LVT
==============================  ===========  ===========  ===========
Sign-off, top                   +91.8 ps     +44.7 ps     +91.7 ps
Flat, both levels               +73.9 ps     +17.2 ps     +74.5 ps
==============================  ===========  ===========  ===========

Sign-off
--------

From the report of ``eco_full``::

    PASS  frozen       7 of 7 items passed, 56 s
            note: placement: frozen.except allows 182 changes
    PASS  equiv        6 of 6 items passed, 58 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS nhu_top-underflow_block: 30 passed; not applicable: antenna, rebuilt, faults, record

The ``frozen`` items were ports, pins, pin order, outline, placement and clock
tree, with 0 changes each outside the 182 removed cells that
``eco/underflow_block/frozen.toml`` lists. ``eco/underflow_block/cells.tsv``
lists every added and removed cell with its reason. Both are generated by
``make eco-frozen`` (``scripts/eco_frozen.py``) from the netlist stage's cell
report. The goals:

=================  ======  =========
Figure             Result  Ceiling
=================  ======  =========
cells_added        348     348
cells_removed      182     182
cells_moved        0       0
cells_resized      0       0
nets_rerouted      766     800
=================  ======  =========

Equivalence: ``equiv`` proved every output, register, clock, reset and macro
input of the final netlist equal to the resynthesized patched netlist (2,103
registers). ``rtl`` proved 2,101 of 2,103 registers against the patched RTL,
and the two bits ``u_sequencer.code_word[57]`` and ``[58]`` rest on 64 random
runs of 20,000 cycles, as in release 1.0.

Timing before and after, whole sign-off runs ``top_full`` (release 1.0) and
``eco_full``:

=====  ======  =============  =============  ===========  ===========
Mode   Corner  Setup, 1.0     Setup, 1.1     Hold, 1.0    Hold, 1.1
=====  ======  =============  =============  ===========  ===========
func   SS      +91.8 ps       +91.7 ps       +48.1 ps     +48.1 ps
func   FF      +294.3 ps      +294.0 ps      +8.2 ps      +8.5 ps
shift  SS      +759.5 ps      +759.4 ps      +48.1 ps     +48.1 ps
shift  FF      +885.9 ps      +885.9 ps      +8.2 ps      +8.5 ps
=====  ======  =============  =============  ===========  ===========

Function: the bench's eleven runs pass (the two new runs ``underflow`` and
``underflow_meet`` among them), coverage 99.5% of lines and 99.3% of
branches, mutants 29 of 30 and 20 of 20. The survivor is mutant 30 of the
released top, in ``offered_buffer``, which needs both buffers committed at
once. The staging order proof of ``make eco-unit``, which runs the unit
benches and proofs on the patched copy, shows that state unreachable with
the block in place. Each of the 17 new cases fails on the released RTL when
run alone (``make eco-bench-released``).

The released review run expects ``STATUS.TABLES_LOADED`` = 1 after its
false-retire sweep, whose retires underflow. In release 1.1 the underflow
clears it, and the run writes no ``CONTROL.LANE_ENABLE`` = 1 before these
reads, so the bench patch changes three expectations of that run: STATUS
after the lanes are disabled in mid-traffic (0x004C to 0x0048 with the live
epoch, mask 0x004F), STATUS after the release that follows (0x0044 to
0x0040, mask 0x0046), and STATUS right after the sweep, which the reference
model now gives as 0x0443 in place of 0x0447.

Project checks on the ECO's top (``make eco-checks``): the floorplan check
passes on the ECO's database, the scan shift passes through all 9 chains
traced in that database (2,099 flops, the same order as the released
report), the four-state run of the patched RTL passes, flat timing passes
(+74.5 ps setup at SS, +12.9 ps hold at FF, insertion 451 ps and skew 51 ps
at SS), SLVT is 4.27% of the top and 2.34% of the block, and the drop maps
give 1.77% VDD and 1.93% VSS for the whole block at 1.25 times peak, as in
release 1.0.

What was not done
-----------------

- The other nets were not held as special nets during the ECO route. Every
  rerouted net is counted instead, and every endpoint was timed again.
- The setup repair of the new cells by the router's repair command was
  dropped, as described above.
- The flow's own timing of the ECO stages reads a worst setup of +85.7 ps at
  SS for both the released and the ECO database. It does not see the cone's
  worst path as sign-off and flat timing do, so the stage's setup figure is
  not a judgement; sign-off's and flat timing's are.
- The case "idle with two batches committed" cannot be reached from the
  ports: an idle sequencer takes a committed batch at once. The bench covers
  idle after two batches with a buffer loading, and two committed batches
  with one in its drain wait.
- An underflow meeting an apply-time parity error is not run on the top's
  bench; the meeting with a staging parity error is.
