Specification
=============

Tamarisk-NHU is the next-hop update engine of the switch ASIC. One engine
serves four ingress pipelines with two lookup lanes each and lets software
replace next-hop entries in batches while lookups continue at full rate. It is
built in two levels. The partition ``nhu_replica`` holds one pipeline's copy
of the adjacency and encapsulation tables and is hardened once and placed
four times (``u_replica0`` to ``u_replica3`` from west to east). The top
``nhu_top`` holds the staging buffers, the sequencer, the update trunk, the
drain tracker and the register ring node. The target is ASAP7 at 1.0 GHz.

Ports, registers and everything else seen at the ports are defined in the
interface specification. This document gives the internal organization and
the reasons for its sizes.

Operation
---------

Every entry has two version slots in separate macros. The live epoch ``E``
selects the slot that new lookups read, and the other slot is idle. A lookup
is stamped with ``E`` when it is accepted and reads the slots of that epoch
only. The drain tracker keeps one in-flight count per epoch, which stamps
raise and retire reports lower.

A batch is written into the idle slot of all four replicas, one entry per
cycle, after the idle epoch has drained. A flip follows the last write on the
same update bus, so every replica holds the whole batch before it stamps with
the new epoch. When the old epoch has drained, the same batch is written into
the old slot and both slots agree again. The steps and their error cases are
listed in the interface specification, section Batches.

The tracker can tell that no stamp of the old epoch is still on its way
because every partition reports its stamps in one ordered stream, together
with the epoch it stamps with. Once all four streams show the new epoch and
the old count is zero, no lookup of the old epoch is in flight. A one-bit
epoch is therefore enough.

Data formats
------------

==================  ==========================================================
Item                Format
==================  ==========================================================
Stored word         64 bits, 56 data bits and 8 check bits of a Hsiao (64,56)
                    code, generated in the sequencer only
Adjacency entry     56 bits, a 47-bit next hop and a 9-bit encapsulation
                    pointer, one stored word
Encapsulation       112 bits in two stored words
entry
Descriptor          160 bits, the next hop, the uncorrectable flag and the
                    encapsulation entry
Staging word        128 bits, table, 9-bit index, 112 data bits and 6 even
                    parity bits
Update bus          144 bits in the trunk (valid 1, operation 2, table 1,
                    slot 1, index 9, encoded word 128, target replica 2), 142
                    at a partition, which sees no target
==================  ==========================================================

Bit positions are given in the interface specification, sections Lookup
lanes, Batches and Update bus.

Partition pipeline
------------------

Each lane runs the pipeline below. Cycle 1 is the cycle after the one in
which ``lane_req_valid`` and ``lane_req_ready`` are both high.

=====  ======================================================
Cycle  Work
=====  ======================================================
1      Input register, epoch stamp, adjacency bank arbitration
2      Adjacency macro read
3      Adjacency SEC-DED decode and correction
4      Encapsulation bank arbitration and address
5      Encapsulation macro read
6      Encapsulation SEC-DED decode and correction
7      Descriptor assembly
8      Output register, ``lane_rsp_valid`` high
=====  ======================================================

The latency without a conflict is exactly 8 cycles, against the limit of 12.
Each wait at an arbiter adds one cycle. Both tables are split into
``BANKS`` = 2 banks by the low index bit, so the two lanes of a partition
collide when they need the same bank of one table in the same cycle. One of
them then waits a cycle by the turn rule of the interface specification, and
that partition completes one lookup in that cycle.

Credits. A lookup holds a credit of its lane from acceptance until it wins the
encapsulation bank in cycle 4. The credit is returned in that cycle and enters
the ready register at its end, so the lane can use it again for a request
sampled in cycle 5. Every credit therefore serves at most one acceptance in
five cycles, and one lookup per lane and cycle needs

    credits = 4 cycles held + 1 cycle through the ready register = 5

``LANE_CREDITS`` is 5. Each credit has its own storage entry in the queue
ahead of the adjacency arbiter and in the queue ahead of cycle 4, so a lookup
that waits is never overwritten. A sixth credit would add storage without
adding throughput, and four would cap each lane at four lookups in five
cycles.

Readback. A readback is arbitrated against lookups of both epochs at the
macro that it reads, as the interface specification, section Requests that
meet, describes, because lookups stamped before a flip still read the old
slot for up to five cycles after it.

Top units
---------

=================  ======  ================================================================
Unit               Domain  Function
=================  ======  ================================================================
Ring node          ring    Forwards foreign flits one cycle later, takes its own packets,
                           fills in responses
Ring crossing      both    Handshake with held data in both directions, and each domain's
                           reset state shown to the other
Staging control    core    Writes entry loads into the loading buffer, holds batch lengths
                           and the commit queue
Sequencer          core    Owns the epoch, checks parity and waits for the drain,
                           broadcasts, flips, replays, issues readback and lane enable,
                           encodes the check bits
Update trunk       core    The update bus from west to east with one register bank under
                           each partition, and the returns of stamps, hold, errors and
                           readback
Drain tracker      core    Event registers, popcounts, counts per epoch, drain judgement,
                           stop level
Status             core    CONTROL, STATUS, ERROR and the counters
=================  ======  ================================================================

Update trunk. The sequencer drives the bus from its output register. Each
bank registers the bus once and passes it east, and each partition registers
it again on entry. An operation therefore takes effect in ``u_replica<p>``
``p + 2`` cycles after it leaves the sequencer. A flip that is in a
partition's input register in cycle ``u`` changes the partition's epoch at
the end of ``u``. Lookups accepted in cycle ``u`` carry the old epoch, and so
does ``stamp_epoch`` in cycle ``u + 1``.

Returns. The tracker stands at the centre of the south band. Stamps, the ECC
events and the hold signal pass one return bank for ``u_replica1`` and
``u_replica2`` and two for ``u_replica0`` and ``u_replica3``.

==============  ================  =============  ====================
Partition       Update delay      Return banks   Stamp in the count
                (cycles)          ``b``          (cycles after
                                                 acceptance)
==============  ================  =============  ====================
u_replica0      2                 2              6
u_replica1      3                 1              5
u_replica2      4                 1              5
u_replica3      5                 2              6
==============  ================  =============  ====================

Drain tracker. Stamps and retire reports are registered in the event
registers, counted by epoch in the popcount stage, and applied in the count
register:

    count[e] = max(count[e] - R[e], 0) + S[e]

Retires are subtracted before stamps are added, and only the registered totals
of the popcount stage enter the count loop. Retire reports are discarded in
the event register while counting is off. The drain of epoch ``e`` is judged
from the count register together with the stamp epochs of the popcount stage
of the same cycle. A stamp of a lookup accepted in cycle ``a`` is in the count
from cycle ``a + 4 + b``, while its earliest retire is subtracted at the end
of cycle ``a + 11``, so a stamp always precedes its own retire by at least six
cycles. In the pipeline model, where the sequencer acts on the judgement in
the cycle it is made, a drain wait ends at most 12 cycles after the flip
leaves the sequencer's output register, or after the last retire of the old
epoch is at the port, whichever is later. Each register that the RTL places
between the judgement and the first write adds one cycle to this figure.

Update block (release 1.1). The status unit derives one block from
``ERROR`` bits 0 to 2 (``RETIRE_UNDERFLOW``, ``STAGE_PARITY``,
``APPLY_PARITY``). In release 1.0 bit 0 is not part of it. The staging
control refuses commits, offers no batch and frees committed buffers under
the block. The sequencer takes the block as a stop in any busy state. It
reports the batch done, so the staging control frees the applying buffer,
kills its staging read pipeline and returns to idle. In the flip state the
term ``flip_issue`` (flip state and no block) gates the flip on the bus and
the epoch toggle together. Bus fields follow the word that is ready, and only
``bus_valid`` and the clearing of ``INJECT`` follow the write that is issued,
so the block changes few registers. The underflow event clears
``TABLES_LOADED`` beside ``APPLY_PARITY``. No flip-flop is added. The
change is a patch on a copy of the released RTL (``eco/underflow_block/``).
Release 1.1's top is implemented from those sources with release 1.0's top
flow, outline, pins and grid into ``build/top_1_1``, and its partition is
release 1.0's. One stage on the routed database is its own: it reads the
hold slack of each core scan output from flat timing of both levels at FF,
in both modes, and puts buffers ahead of each output that keeps less than
5.5 ps there, each buffer's delay read from the top's own timing. The top's
own timing counts these outputs from the top's registers, which the FF
corner clocks about 30 ps before the partitions' registers that set the flat
reference, and the chains that end behind the ring interface's clock gates
run earlier still, so the two fixed buffers of release 1.0's flow at each
output do not serve every chain. The earlier ECO stages in ``flow/eco``,
which start from release 1.0's routed top, run at commit 68088ab.

In-flight limit
---------------

Each count is 16 bits and the stop level ``COUNT_STOP`` is 64,512. The stop
register follows the count register, passes the ``b`` return banks as
``stamp_hold`` and lowers ``lane_req_ready`` one cycle later. When a count
first reaches the stop level in cycle ``c``, the stamps not yet in the count
of cycle ``c - 1`` are those accepted from cycle ``c - 4 - b`` to cycle
``c + 1 + b``, which is ``2b + 6`` cycles per lane:

==================================  =====  =============  ============
Partitions                          ``b``  Cycles a lane  Lanes
==================================  =====  =============  ============
``u_replica1``, ``u_replica2``      1      8              4
``u_replica0``, ``u_replica3``      2      10             4
==================================  =====  =============  ============

At most 4 x 8 + 4 x 10 = 72 stamps follow a count of 64,511, so a count never
exceeds 64,583, which a 16-bit count holds with 952 to spare.

Clocks and resets
-----------------

``core_clk`` enters at the southwest corner. The top builds a trunk east
along the south band and branches it with equal delay to the clock pin of
each partition, which stands at the centre of the partition's south edge in
its corridor. The top balances its own registers to the partitions' internal
insertion delay. The clock pin of ``u_replica3`` lies about 530 um east and
37 um north of the corner, so the top's share is the larger one. The trunk
runs in steps of at most 150 um between BUFx16f buffers, kept on M6 and M7,
and its last run from each branch ends at the partition pin. Its nets carry
a rule of twice the normal width and spacing, but the router tapers every
segment to the normal width, so the routed trunk has normal-width wires.

==============================  ==========
Clock budget                    Target
==============================  ==========
Top, corner to partition pin    300 ps
Partition, pin to register      200 ps
Flat insertion delay            600 ps
Skew across both levels         100 ps
==============================  ==========

The two shares leave 100 ps of the flat limit for the 5% derate and for
balancing the levels against each other. ``ring_clk`` has its own small tree
in the west column, and both modes shift at 100 MHz on both clocks. Each reset
passes a two-stage synchronizer in its own domain, which the reset input clears
asynchronously, and at least one register stage behind it, so every other
register takes both the assertion and the release at a clock edge through
timed paths. The core reset reaches every core register of both levels through
stages of equal depth (two in the top, then one in the top or in each
partition), as the interface specification, section Clocks and resets,
requires. Functional registers use it synchronously, and a clock gate is held
open while reset is asserted.

Clock tree of the 1.2 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 the grade's top clocks its core registers from the
partitions' trunk. Beside each partition pin a tap (an LVT ``BUFx12f``,
``BUFx8``, ``BUFx6f`` or ``BUFx4``) hangs on the trunk's last run into that
pin, and the tree builder makes a tree below each tap from the same buffer
sizes as the partition's own tree. Every core register, staging buffer and
clock gate of the top hangs on the tap nearest to it in x. A tap with fewer
than 100 sinks gives them to the nearest tap with more, so the core
registers use three taps (``u_replica0`` to ``u_replica2``). The top's
registers then take the trunk's wire and buffers as far as the partitions do,
and a cell tree below it, as the partitions do, so both levels scale alike
from SS to FF. Release 1.2 hung the top's registers on one tap beside the
root with eleven delay buffers ahead of it. Cell delay fell more than the
trunk's wire delay from SS to FF, so the top's registers ran 20 ps after the
partitions at SS and 17 ps before them at FF in flat timing.

A tap's tree is shallower than a partition's, so the tree step trims each tap
after the tree is built. It tries up to eight LVT buffers of one size
(``BUFx2``, ``BUFx3`` or ``BUFx4``) ahead of the tap and the four tap sizes,
and keeps the choice whose registers come nearest the partitions' mean at
both corners. The partitions' mean is the arrival at their pins plus the
mean register latency behind the pin, which the partition's views give for
pin slews of 0 to 150 ps (``nhu_replica_slow.insertion`` and
``nhu_replica_fast.insertion``, one session a corner). The trunk's rule of
double width and spacing is assigned at global routing, and the tree step
prices the top's tree on M6 and M7, where global routing puts it. With the
rule in place the tree step priced the trunk at its double width, which the
router tapers away, and timed the partitions 16 to 24 ps early against the
top's registers.

=================  =========  =========  ===========  ======================
Tap                Size       Registers  Buffers      Mean at SS / FF (ps)
=================  =========  =========  ===========  ======================
clk_core_tap_0     BUFx8      1,358      none         382.1 / 272.2
clk_core_tap_1     BUFx8      165        7 BUFx3      398.4 / 268.4
clk_core_tap_2     BUFx8      267        4 BUFx4      391.5 / 266.1
Partitions                    11,376                  387.2 / 274.9
=================  =========  =========  ===========  ======================

The table gives flat timing of run ``recovery_1.3``. The top's registers are
2.1 ps before the partitions' mean at SS and 3.9 ps before it at FF, within
the 10 ps that the grade allows. Flat insertion is 436 ps at SS and 311 ps at
FF, with 54 and 40 ps of skew. The ring clock keeps its own tap in the west
column.

Timing exceptions
-----------------

Sign-off times both levels in two modes. Every exception of each mode is
listed below with the endpoints that it covers, counted on the routed top at
the SS corner. Case analysis on ``scan_en`` covers no endpoint. The
partition has one exception in each mode, the case analysis, so it has two in
all and no excepted endpoint. The top has nine in ``func`` and twelve in
``shift``, 21 in all, covering 558 and 4,780 endpoints, 5,338 in all. These
are the sign-off figures ``exceptions`` and ``excepted_endpoints`` of run
``release_1.0``.

==========  ======  =================================================  ==========  ==================================================
Level       Mode    Exception                                          Endpoints   Reason and endpoints
==========  ======  =================================================  ==========  ==================================================
Partition   func    ``set_case_analysis 0`` on ``scan_en``             none        Functional mode holds scan shift off
Partition   shift   ``set_case_analysis 1`` on ``scan_en``             none        Shift mode holds the chains in shift
Top         func    ``set_case_analysis 0`` on ``scan_en``             none        Functional mode holds scan shift off
Top         both    ``set_max_delay 1000 -ignore_clock_latency``       2 each      Core reset assertion is asynchronous and must
                    and ``set_false_path -hold`` from ``core_rst_n``               reach both synchronizer stages (``RESETN``)
                                                                                   within one core cycle. Release is synchronized.
Top         both    ``set_max_delay 4000 -ignore_clock_latency``       2 each      The same for ``ring_rst_n`` within one ring cycle
                    and ``set_false_path -hold`` from ``ring_rst_n``
Top         both    ``set_max_delay 1000 -ignore_clock_latency``       143 each    Ring to core crossing: three first synchronizer
                    and ``set_false_path -hold``, ring node flags                  stages (request, closed, reset acknowledge) and
                    and held words to ``core_clk``                                 the 140 registers that take the held command (4),
                                                                                   address (8) and data (128) two synchronizer
                                                                                   cycles after the request flag
Top         both    ``set_max_delay 1000 -ignore_clock_latency``       132 each    Core to ring crossing: three first synchronizer
                    and ``set_false_path -hold``, core side flags                  stages (done, closed, reset acknowledge) and
                    and held response to ``ring_clk``                              the 129 response registers of the ring node
                                                                                   (data and error bit), loaded after the done flag
Top         shift   ``set_max_delay 10000 -ignore_clock_latency``      1,796 each  ``scan_en`` is timed against both clocks, so that
                    and ``set_false_path -hold`` from ``ring_clk``                 each register is checked against its own clock.
                    through ``scan_en`` to ``core_clk``                            These pairs launch on the ring clock's delay and
                                                                                   capture on core registers: 1,792 scan enables of
                                                                                   the top and the four partitions' ``scan_en`` pins
Top         shift   The same from ``core_clk`` to ``ring_clk``         315 each    The 315 scan enables of the ring domain
==========  ======  =================================================  ==========  ==================================================

Every exception spans two clocks or starts at an asynchronous reset, so none
lies inside one clock, and each covers exactly the endpoints of its reason.
The endpoint lists were taken with the timer on the routed top (``-from``
the launching registers ``-to`` the capturing clock, and ``-through``
``scan_en`` in shift mode), and their counts equal those of sign-off.

The flow adds exceptions of its own while placing, building the tree and
routing, because it leaves ``scan_en`` free so that repair sees the shift
paths. In the top's functional SDC, ``scan_en`` then gets ten core cycles for
setup and keeps its hold check at the launch edge (multicycle 10 and 9), and
two ring cycles against ``ring_clk``, with the same bounds between the clocks
as in shift mode. These lie inside one clock. They stand in for the shift
mode, whose 10 ns period gives ``scan_en`` the same time, and sign-off times
the same paths without them: in ``shift`` with single-cycle checks at 10 ns
on both clocks, and in ``func`` not at all, because ``scan_en`` is held at 0.
No sign-off figure rests on them.

1.2 GHz grade
-------------

Release 1.2 is a second implementation of release 1.1 with ``core_clk`` at
833 ps, on the same outline, pins, grid and clock structure. Function,
names, modes and the top's port budgets in picoseconds are those of release
1.1, and the testbench runs unchanged at the grade's period. The levels are
``nhu_replica_1200`` and ``nhu_top_1200``, and their cells keep the names
``nhu_replica`` and ``nhu_top``.

The grade is built on LVT from synthesis on. The layout repair chooses SLVT
where LVT is short, and hold is repaired with the kit's delay cells
(``HB1xp67`` to ``HB4xp67``), which give about 1.7 times the delay per area
of a buffer at FF and keep the partition at 54% of its outline. No hold
cell stands between a lane port and its partition pin. The top keeps each
lane input's port buffer and its net to the partition pin as placed, and
the partition delays its input registers instead. The lane valid nets inside
the partition carry no hold cell ahead of the split into the spare entries'
clock-gate enables and the registers. The top's registers take their clock
from taps on the trunk beside the partition pins (section Clock tree of the
1.2 GHz grade). The partition places every signal pin at
its position in release 1.0's routed partition, so both abstracts keep
release 1.0's pins, and buffers each scan input at its pin, so that the
partition's views give the top one buffer input there and no lumped wire.
A last repair on the routed database times the layout
with the open extractor's parasitics as sign-off does. It makes delay cells
one size smaller where hold at FF keeps the hold margin, on paths that miss
setup and on output paths within 60 ps of it. It mends hold with one delay
cell at each endpoint that comes within 0.5 ps of the margin, never ahead of
a partition pin, and repairs slew. After it, the top's route stage mends hold
at the core scan outputs against flat timing with LVT buffers, as release
1.1's top does (section Top units, paragraph Update block): the top's
registers run about 8 ps before the partitions' at FF, and the register that
ends one chain, behind the sequencer's readback clock gate, about 40 ps before
the top's mean.

Every stage that repairs hold keeps one margin of 5 ps over sign-off's
requirement, which already holds the 10 ps hold uncertainty, and adds no
cell beyond it. The margin covers the 3.9 ps by which the layout's timer
differed from sign-off's (run ``timer_correlation``). Each stage reads port
delays as sign-off does, one corner at a time: an output's late delay from
the register nearest the SS mean and its early delay from the one nearest
the FF mean, and an input's early delay from the register nearest the mean
at both corners, because sign-off judges hold at SS too. The scan chains of
each level are ordered again once the tree is built, so that a hop stays on
one clock leaf or runs from a later leaf to an earlier one. The order
between the levels stays.

The partition's port budgets at 833 ps count from its own mean clock
arrival.

===========================  ===========  ===========  =====================================================
Ports                        1.0 GHz      1.2 GHz      Derivation at 833 ps
===========================  ===========  ===========  =====================================================
Lane inputs, late            550 ps       470 ps       400 ps outside the block, the top's port buffer and
                                                       its 5 um to the pin (32 to 36 ps at SS), and the top's
                                                       registers within 10 ps of the partitions' (up to 35 ps
                                                       in release 1.2), which leaves 24 ps
Lane inputs, early           0 ps         -18 ps       The top counts from its registers' mean, which stays
                                                       within 10 ps of the partitions' at FF, and its
                                                       shortest path to the pin takes 14 ps: a lane input
                                                       reaches the pin no earlier than 4 ps after the
                                                       partition's mean, and 22 ps are kept for spread
                                                       (release 1.2: -30 ps from a 22 ps lead)
Lane outputs, late / early   550 / 0 ps   470 / 0 ps   As the lane inputs
Update bus, stamps,          300 / 0 ps   300 / 0 ps   The trunk bank below the partition takes about
readback, errors, reset                                110 ps, unchanged by the grade
Scan ports (shift)           300 / 0 ps   300 / 0 ps   Shift runs at 10 ns
===========================  ===========  ===========  =====================================================

Flat timing across both levels judges these budgets in both modes at SS and
FF, and the top's own sign-off times the partitions by their views.

Revision B
----------

Revision B is the 1.0 GHz block built again from the sources to GDS on a new
base, and is the 1.0 GHz part from release 1.4 on. It holds release 1.1's
function (the released RTL with the locked release 1.1 patches, applied to a
copy) and adds spare groups to both levels, so that a later functional change
can be made in the metal and via layers alone. Release 1.1 runs release
1.0's flows, and neither of its levels has spare cells. Outline, partition
shape, pins, channels, power grid, bumps, layers, the top's port budgets and
the chain order between the levels are those of release 1.0. The levels are
``nhu_replica_rev_b`` and ``nhu_top_rev_b``, and their cells keep the names
``nhu_replica`` and ``nhu_top``. Releases 1.0 and 1.1 and the 1.2 GHz grade
are still built from their own constraints and settings, which revision B
leaves as they are.

=================  ======================================  ==========================================
Item               Release 1.1                             Revision B
=================  ======================================  ==========================================
How built          Release 1.0's partition, and the top    The whole flow from the patched sources,
                   from the patched sources with release   both levels
                   1.0's top flow
Cells              Mostly RVT, buffers for hold            RVT base with LVT and SLVT where RVT is
                                                           short, the kit's delay cells for hold
Top's clock        Balanced at a fixed offset from the     Taps on the partitions' trunk
                   partition's view
Hold repair        One port reference for both corners     One margin of 5 ps, port delays read one
                                                           corner at a time
Lane input hold    Hold cells at the top between the lane  Only the port buffer between port and
                   ports and the partition pins (870 in    pin, hold taken inside the partition
                   release 1.0)
Scan order         By placement, before the tree           Again after the tree
Spare cells        None                                    18 groups in the partition, 51 at the top
=================  ======================================  ==========================================

Revision B takes the grade's layout settings at 1000 ps. The flops and clock
gates are RVT, and repair chooses LVT and SLVT where RVT is short. Hold is
repaired with the kit's delay cells ``HB1xp67`` to ``HB4xp67``, as at the
grade. The top's core registers take their clock from taps on the trunk beside
the partition pins, as section Clock tree of the 1.2 GHz grade describes. The
mean arrival of the top's registers and that of each tap must stay within 10
ps of the partitions' mean at SS and at FF in flat timing. Every stage that
repairs hold keeps one margin of 5 ps over sign-off's requirement and
reads port delays one corner at a time, as section 1.2 GHz grade describes.
The partition places every signal pin at its position in release 1.0's routed
partition.

The scan chains of both levels are ordered again after the clock tree. The new
order follows buffers only, but setup repair can hang a scan hop behind a pair
of inverters on a data path. After repair each such hop is therefore moved
back to the net ahead of the inverters, which carries the same value, and the
repeaters left without a load are removed. Each level is proven equal to its
sources by the equivalence checker after the scan order, in the clock tree
stage, and after the last repair, and the next stage starts only once the
proof has passed.

Constraints. Each level has a functional SDC of its own for revision B, with
``core_clk`` at 1000 ps and the port delays of release 1.0 except the
partition's lane input hold budget. Sign-off reads every port delay from the
mean clock arrival of the level's registers, and the layout flow reads the
same delays from the ideal edge with each corner's reference register added.
The shift constraints are those of release 1.0. The top keeps the budgets of
its ports, 400 ps on the lookup lanes, 550 ps on the retire reports, 2 ns on
the ring and 400 ps on the scan ports, each with an early delay of 0 ps. The
partition's budgets count from its own mean clock arrival.

===========================  ===========  ===========  =====================================================
Ports                        Release 1.0  Revision B   Derivation at 1000 ps
===========================  ===========  ===========  =====================================================
Lane inputs, late            550 ps       550 ps       400 ps outside the block, the top's port buffer and
                                                       its 5 um to the pin (32 to 36 ps at SS), and the
                                                       top's registers within 10 ps of the partitions',
                                                       which leaves 104 ps
Lane inputs, early           0 ps         -18 ps       A lane input reaches the pin no earlier than 4 ps
                                                       after the partition's mean, and 22 ps are kept for
                                                       spread (lane input hold budget, below)
Lane outputs, late / early   550 / 0 ps   550 / 0 ps   As the lane inputs
Update bus, stamps,          300 / 0 ps   300 / 0 ps   The trunk bank below the partition takes about
readback, errors, reset                                110 ps
Scan ports (shift)           300 / 0 ps   300 / 0 ps   Shift runs at 10 ns
===========================  ===========  ===========  =====================================================

Lane input hold budget. The top counts its lane inputs from the mean arrival
of its own registers, which stays within 10 ps of the partitions' mean at FF.
The top's lane port buffers are LVT, as at the grade, and on the same pins the
shortest path from a lane port to the partition pin takes 14 ps at FF. A lane
input therefore reaches the pin no earlier than 14 - 10 = 4 ps after the
partition's mean, and an early delay of -18 ps keeps 22 ps of that for the
spread between the partitions and for routing. Release 1.0's 0 ps held only
while the top's 870 hold cells stood on these nets. With 0 ps, revision B's
partition would put about 18 ps less delay on its input registers' branches,
and flat lane input hold would land near -2 ps against the +5 ps that flat
timing must keep at FF, which only a cell between port and pin could mend
(finding B2 of the design review).

Staging buffers. At the top the staging buffers' inputs are repaired for hold
after global routing and not at the clock tree stage. Their write data comes
from the ring interface's request registers behind that interface's clock
gate, whose arrival is only estimated at the clock tree stage. At the grade
the gate stood 16 ps from its target there, and the 268 hold cells placed on
that data kept 35 to 44 ps of hold at sign-off (run ``recovery_1.3``). After
global routing the gate stands where the tree put it.

Partition input drivers. The partition's Liberty view puts the whole
capacitance of an input net on its pin, wire included, and leaves the wire's
resistance out. A weak driver at the top is then read as driving all of it at
the pin, and the top's own view carries that error into the port's setup and
hold. The partition's ``scan_in[0]`` and ``scan_in[1]`` carry 15 to 18 fF of
wire to their first delay cell, and with the BUFx2 and BUFx3 that drove them
from the top's scan ports the top's SS view read those ports 11.7 to 12.2 ps
from flat timing (run ``rev_b_1.4``). The last repair on the routed top
therefore makes every buffer that drives a partition input reached from a top
input port BUFx6f, or leaves a stronger one, where the partition's view puts
more than 10 fF on the pin. In revision B that is the two drivers of
``u_replica0``'s ``scan_in[0]`` and ``scan_in[1]``, and the top's SS view then
reads every port within 8.2 ps of flat timing (run ``rev_b_drive``). Paths
between partitions are not in the top's view, and sign-off times them flat.

Spare groups
~~~~~~~~~~~~

A spare group holds two inverters, two NAND2, two NOR2, one AOI22, one OAI22,
one XOR2, one buffer, one scan flop and one clock gate, all RVT at the
smallest drive that the project's cell list allows, and a tie-high and a
tie-low cell of its own. Every data, enable and scan input is tied to the
group's tie cells, and every output is left open. The flop's clock pin is
connected to the core clock net before the clock tree is built, so that the
tree takes it as an ordinary sink, and its data stays constant. A flop with a
tied clock would be an unclocked register, which fails sign-off's constraint
check in every mode (finding B1). The clock gate keeps its clock pin tied low,
which that check does not flag. The cells, their ties and the positions of
every group are listed in Spare groups of revision B.

Groups are placed after global placement, once the scan chains are stitched,
from a table that is made on each level's floorplan and committed with the
flow. Their anchors take every other point of a square grid of 26 um over the
core, so that diamonds of 26 um (Manhattan) around them tile the core inside
the 30 um reach. Each group is packed around its anchor into free row space,
clear of macros, taps, blockages and the M5 strap pairs, whose vias reach down
to the rails. In the partition the M5 pairs stand every 2.16 um, so a group's
cells sit in the 1.85 um gaps between them. The partition's corridor and the
top's channels lie under placement blockages and take no group. Once the grid
is placed, every free row point that lies more than 30 um from the centre of
the nearest group gets a group of its own, until every point is within reach.
At the top the band of the partitions and the strip above them take no group,
because finding G1 allows no cell but the port buffer between a lane port and
its partition pin, so the reach covers every standard cell that a change may
touch (finding B3).

==============  ======  ========  =========  ===========
Level           Groups  On the    Added for  Spare cells
                        grid      reach
==============  ======  ========  =========  ===========
Partition       18      9         9          252
Top             51      25        26         714
==============  ======  ========  =========  ===========

Spare flops stand on no scan chain. They are inserted after the chains are
stitched, the scan order after the tree leaves them out by name, and the
project's scan checks leave them out of their counts by name and fail if a
chain passes one. Every spare but the flop is dont_touch, and so are the tie
nets, so that no later stage removes or resizes them. The flop is left free of
dont_touch because the tree builder must move its clock pin onto a leaf. Every
spare is placed FIRM, so that detailed placement does not move it.

The spare check (``make spare-check-replica-rev-b`` and
``spare-check-top-rev-b``) reads the routed database and the level's table,
and fails on any of the cases below. On a placed database, before the tree, it
accepts the clock port's net on the flops' clock pins.

================  ==============================================================
Item              Failure
================  ==============================================================
Group             None of a group's cells is in the database, or one is missing
Cell              A spare's cell differs from the table's (resized)
Position          A spare stands off its table position or orientation, or is
                  not FIRM (moved off its group)
Protection        A spare other than the flop is not dont_touch
Outputs           An output has a net, loaded or not
Inputs            An input is not on its group's tie net, or a tie net reaches
                  anything outside its group's tied inputs
Flop clock        The clock pin is tied, or is not on a clock net of
                  ``core_clk`` that only buffers and an even number of inverters
                  lead back to the port
Unlisted spares   The database holds a spare that the table does not list
Reach             A standard cell stands more than 30 um (Manhattan) from the
                  centre of its nearest group. Taps, fill, decap, spares, the
                  top's lane port buffers and the repeaters on the scan hops
                  between partitions are not counted
================  ==============================================================

Area. The cells of a group are 6.264 um wide in all on the 0.27 um row:

==============  ========  ==========
Cell            In group  Width (um)
==============  ========  ==========
``INVx1``       2         0.162
``NAND2x1``     2         0.324
``NOR2x1``      2         0.324
``AOI22x1``     1         0.540
``OAI22x1``     1         0.540
``XOR2x1``      1         0.648
``BUFx2``       1         0.270
``SDFHx1``      1         1.350
``ICGx1``       1         0.972
``TIEHIx1``     1         0.162
``TIELOx1``     1         0.162
Group           14        6.264
==============  ========  ==========

A group therefore takes 6.264 x 0.27 = 1.691 um2, more than the 1.4 um2 of the
design review's estimate (finding B4). The 18 groups of the partition take
30.4 um2, 0.16 points of utilization on the 19,510 um2 core. Release 1.0's
partition, which release 1.1 keeps, uses 54.0% (run ``freeze``) and holds
2,326 hold cells of 184.6 um2 in all (record ``flat_derate``). Revision B's
goal is at most 600 hold cells in the partition. Going from 2,326 to 600 cells
of the same average size frees about 137 um2 (0.70 points), so with the spares
the partition should land near 53.5%, below the 54% target (53.29% routed). The 51 groups of
the top take 86.3 um2, about 0.3% of the roughly 29,000 um2 of rows that the
top holds outside the staging buffers (finding B3), where no utilization
target applies.

In the routed levels of run ``rev_b_1.4`` the partition uses 53.29% of its
core. The 252 spare cells are 2.15% of the partition's 11,697 standard cells
and the 714 are 6.33% of the top's 11,280, taps, fill and decap not counted.
The top's share is above the 3% to 5% first expected, because it needs 51
groups for the reach and holds only 163 hold cells. The worst reach is 28.13
um in the partition and 28.81 um at the top. The top leaves the 76
repeaters on the scan hops between partitions out of the reach with the lane
port buffers, because they stand in the strip above the partitions and serve
the chains alone.

Revision B1
-----------

Revision B1 is release 1.5. It is revision B with the in-flight count clear
and the ``REVISION`` register of the interface specification (section
In-flight count clear). The level is ``nhu_top_rev_b-count_clear``, its cells
keep the names ``nhu_top`` and ``nhu_replica``, and its clocks, modes,
constraints and port budgets are revision B's. Revision B stays built and
signed off.

The sources are the released RTL with release 1.1's patches and revision
B1's patch in ``eco/count_clear/``, applied to a copy. The top is implemented
from them with revision B's top flow, outline, pins, grid and spare groups
into ``build/top_rev_b1`` (``make gds-top-rev-b1`` and
``views-top-rev-b1``), and the partition is revision B's. The sign-off
configuration of revision B1 includes revision B's top limits unchanged. The
stages of the earlier change in the metal and via layers of revision B's
routed top (``flow/b1``) run at commit 68088ab.

Register stages
~~~~~~~~~~~~~~~

A write that reaches the status unit in core cycle ``t`` is decoded into
``count_clear_request[e]`` in cycle ``t`` and registered in one flop per
epoch in the drain tracker, which drives the clear in cycle ``t + 1``. The
count register of that epoch takes zero at the end of cycle ``t + 1``
through its synchronous reset term, so ``INFLIGHT0`` or ``INFLIGHT1`` reads
zero from cycle ``t + 2``. The decode and the strobe each have a whole core
cycle. The clear drops that update's stamps and retires of the epoch, and an
underflow in the same update is still reported, because it is judged on the
count before the clear.

The two flops have no reset. Their D is the decoded write, which is low from
the first clock of a core reset, and the count's own reset wins over a clear,
so a strobe held over from before the reset does no harm.

A read of ``REVISION`` (0x0B) returns 0x0001, where revision B and earlier
releases return zero, so software can tell the parts apart.

Spares
~~~~~~

Revision B1's top holds revision B's 51 spare groups at the positions that
Spare groups of revision B lists for the top, and none of them is used. Every
input stays on its group's ties, every output is open, and no spare flop
stands on a scan chain. ``make spare-check-top-rev-b1`` holds the routed top
to revision B's rules (section Revision B, Spare groups), and ``make
rev-b1-checks`` runs revision B's project checks on revision B1's top, this
spare check included.

Four-bank derivative
--------------------

The four-bank derivative is a second product of the 1.0 GHz block for line
cards whose lookups have no locality, released in release 1.6. It has revision
B1's function with each table split into four banks in place of two, on macros
of 128 words and an outline of its own. The levels are ``nhu_replica_b4`` and
``nhu_top_b4``, and their cells keep the names ``nhu_replica`` and
``nhu_top``. Clocks, modes, port budgets, layers, the partition's grid and the
top's arrangement are revision B's, and both levels run revision B's flow and
settings. The partition's constraints are revision B's with the 10% derate of
the SRAM arcs on the 128x64, and the top takes revision B's. Revision B1,
revision B, release 1.1 and the grade stay built and signed off.

The sources are revision B1's (the released RTL with release 1.1's and
revision B1's patches, applied to a copy), and the derivative's patches in
``derivative/b4/`` are applied after them. The released RTL, the locked
testbench and model and the earlier patches do not change.

Two lanes of a partition collide when they need the same bank of one table in
the same cycle, and the lane that waits costs its partition a lookup. With
indexes drawn uniformly, a lane meets its partner's bank in half of the cycles
with two banks and in a quarter of them with four. A first-order model of the
two arbiters in series, with two saturated lanes of five credits each and the
turn rule at every collision, gives 1.47 lookups per cycle per partition with
two banks and 1.72 with four. That is about 5.9 and 6.9 lookups per cycle for
the block, 17% more. Without conflicts both products take 8 per cycle. The
requirements allow two to four banks, with 512 entries per table.

===========================  =================================  =================================
Item                         Revision B1                        Four-bank derivative
===========================  =================================  =================================
``BANKS``                    2                                  4
Adjacency bank, address      Index bit 0, bits 8:1              Index bits 1:0, bits 8:2
Encapsulation bank, address  Pointer bit 0, bits 8:1            Pointer bits 1:0, bits 8:2
Table macros, partition      Four ``fakeram_256x64`` and four   24 ``fakeram7_128x64``
                             ``fakeram_256x128``
SRAMs in the block           34                                 98
Slot selected                At the lanes                       Beside each bank's column
SRAM clock                   From the register tree             Through a clock gate in each wrapper
A readback gives way to      Lookups at its macro               Lookups at its bank, in either slot
``REVISION``                 0x0001                             0x0100
Latency without conflict     8 cycles                           8 cycles
``LANE_CREDITS``             5                                  5
Staging depth, batch limit   256 entries                        256 entries
Partition outline            122.472 by 159.3 um                122.472 by 163.08 um
Die                          604 by 201.5 um                    604 by 205.28 um
===========================  =================================  =================================

Banks and memories
~~~~~~~~~~~~~~~~~~

The derivative's RTL patch sets ``BANKS`` to 4 in the design package and
derives the depth and address width of the table macros from it,
``MACRO_DEPTH`` = ``ENTRIES`` / ``BANKS`` = 128 and ``MACRO_ADDR_BITS`` = 7.
The released partition already had a branch for four banks, but on 256-word
macros, which would have held 1,024 entries per table. The collision rule and
the turn rule are unchanged. A collision is both lanes on the same bank of one
table in the same cycle, whichever slot each reads.

Each partition holds 24 ``fakeram7_128x64`` macros (16.72 by 21.6 um, 128
words of 64 bits) behind two wrappers:

==============  =====================  ======================================  ======
Table           Wrapper                Macros in each bank and slot            Macros
==============  =====================  ======================================  ======
Adjacency       ``nhu_sram_128x64``    ``u_macro``                             8
Encapsulation   ``nhu_sram_128x128``   ``u_low`` (code bits 63:0) and          16
                                       ``u_high`` (127:64), with one address,
                                       enable and write
==============  =====================  ======================================  ======

The wrappers stand as ``u_adj_bank<b>_slot<s>`` and ``u_enc_bank<b>_slot<s>``
for banks 0 to 3 and slots 0 and 1. With the top's two ``fakeram_256x128``
staging buffers the block holds 98 SRAMs.

Each wrapper clocks its macros through a clock gate of its own
(``u_clock_gate``, the project's ``nhu_clock_gate``), enabled by the
wrapper's enable and with its test enable on ``scan_en``, so a macro is
clocked only in the cycles that access it and in every shift cycle. Read data
is used only in the cycle after its access, by the lane's data stages, the
readback capture and the column's slot multiplexer, so a macro that holds
its last word while it is not clocked changes nothing at the ports. The gates
have no reset term, unlike the register gates, because the macros hold no
state that reset clears, and every term of each enable is itself reset. The
macros' views charge 1.345 pJ of clock energy at every edge, whether the
macro is enabled or not. Clocked every cycle, the 24 macros took 64.6 mW of
the partition's 119.2 mW in run ``b4_pass2`` and the block missed its drop
target (section Power). The gate's clock pin is a sink of the register tree,
and the tree builder buffers each gated net, so the kit's smallest gate
drives one buffer and not the macro pins.

The kit has no macro of 128 words by 128 bits. A ``fakeram_256x128`` used at
half its depth would leave half of every macro unused. A ``fakeram7_64x256``
holding two entries in a word would need a read ahead of every update write,
because the kit's macros have no write mask, and that read would take a cycle
from the lanes. Two 64-bit macros with shared controls hold 128 words of 128
bits with nothing left over.

Each half of an encapsulation entry is a separate SEC-DED word, so a wrapper
fault that swaps the halves or loses one macro's write enable returns a mixed
descriptor with clean syndromes. The readback run therefore writes and reads
back every bank, slot and half with distinct patterns, and sign-off's mutant
check takes such faults on the derivative's sources (finding D5). A half torn
by timing is a hold failure at a macro pin, which sign-off judges at every
pin.

Slot selection and readback
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In revision B each lane selects its word among all macros of a table, so both
slots of every bank send their read words north to the lane logic. With four
banks that would be 2 x 2 x 192 = 768 wires in each logic channel, about 950
with the update bus and the addresses, or 68% of its 1,395 M3 and M5 tracks
before the straps (finding D4). The derivative selects the slot beside each
column instead. A bank's arbiter grants one lane a cycle, and the granted
lookup's stamped epoch names the slot. For each bank and table a register
(``adj_column_slot``, ``enc_column_slot``) takes the slot of the cycle's read,
which is the granted lookup's slot or else the readback's, at the edge at
which the macros take their address. In the read cycle a 2:1 multiplexer
beside the column returns that slot's word. Each bank then sends one 64-bit
adjacency word and one 128-bit encapsulation word north, 768 wires for the
partition as in revision B, and each lane selects its bank one-hot in one
and-or level.

Because a bank now returns one word a cycle, a readback cannot share a cycle
with a lookup of the other slot of its bank. It waits for a cycle in which no
lookup of its table uses its bank, in either slot, where revision B waits only
for its macro. After four blocked cycles both lanes' lookups of that table
hold for one cycle, as before, so the wait stays bounded. The readback takes
its word from the same selection beside the column. Lookups stamped before a
flip still read the old slot for up to five cycles after it, and the rule
covers them because it does not look at the slot. The outcome at the ports is
given in the interface specification, section Requests that meet.

REVISION and staging depth
~~~~~~~~~~~~~~~~~~~~~~~~~~

``REVISION`` (0x0B) reads 0x0100. Bits 15:8 give the product, 0 for two banks
and 1 for four, and bits 7:0 the revision within the product, 0 for the
derivative's first. A later revision of either product then gets a value of
its own. The value 0x0002 would have been the natural one for a later
revision of the two-bank part (finding D7).

The staging buffers stay 256 entries deep, and a batch holds at most 256 entry
writes. The released reference model, testbench and parity unit bench used
``MACRO_DEPTH`` as the staging depth. At 128 the model would set
``LOAD_OVERRUN`` at entry 129 while the RTL's buffer takes 256, and the
full-buffer and staging parity cases would shrink to 128 words without failing
(finding D6). The reference model therefore has a constant ``STAGE_DEPTH`` =
256, which the testbench and the parity unit bench use. The RTL's staging unit
does not use ``MACRO_DEPTH`` and is unchanged.

Read stages and credits
~~~~~~~~~~~~~~~~~~~~~~~

The multiplexer beside the column puts one more level after each macro read,
and a bank's column can lie up to one column pitch farther from the lane logic
than in revision B, whose partition keeps +46.4 ps of setup. A register stage
after either read was held in reserve, to be decided at the trial placement
against the sign-off target and not after the freeze (finding D2). Both read
paths were timed on the placed partition at SS with 5% OCV (10% on the SRAM
arcs) and 30 ps of setup uncertainty, with scan flops and clock gates in place
and an ideal clock. A path below +30 ps would have taken a stage.

=============  ==================  ==============  ===============  ==================
Run            Outline (um)        Encapsulation   Adjacency read   Encapsulation read
                                   halves          path             path
=============  ==================  ==============  ===============  ==================
``b4_trial1``  120.312 by 162.0    South           +269.2 ps        +318.2 ps
``b4_trial2``  124.416 by 163.08   South           +302.3 ps        +274.1 ps
``b4_trial3``  124.416 by 163.08   North           +191.4 ps        +224.2 ps
``b4_pass1``   122.472 by 163.08   North           +275.6 ps        +211.8 ps
``b4_pass2``   122.472 by 163.08   North           +177.5 ps        +240.3 ps
``b4_pass3``   122.472 by 163.08   North           +270.8 ps        +254.7 ps
=============  ==================  ==============  ===============  ==================

Run ``b4_trial3`` has the arrangement that was kept (Floorplan, below). Both
of its paths keep far more than +30 ps, so no stage was added, and the
passes on the frozen outline confirm it. These slacks run through the
typical-only SRAM views and are estimates.

Without a stage the latency stays 8 cycles and ``LANE_CREDITS`` stays 5. A
lookup holds its credit from acceptance until it wins the encapsulation bank
in cycle 4. The credit enters the ready register at the end of that cycle, so
a request sampled in cycle 5 can use it again:

    credits = 4 cycles held + 1 cycle through the ready register = 5

The slot register is loaded at the same edge as the macro address and adds no
cycle. The window in which a lookup stamped before a flip reads the old slot,
and with it the readback rule, is unchanged too. A stage after the adjacency
read would have moved the encapsulation win to cycle 5, and with five credits
each lane would then take five lookups in six cycles, 6.67 per cycle for the
block. That stage would have needed ``LANE_CREDITS`` = 6, and a stage after
the encapsulation read would have kept 5 (finding D1).

Throughput
~~~~~~~~~~

Without conflicts the workload run must again give 8.000 lookups per cycle and
a latency of 8. The gain over two banks is measured by the random-traffic run
(``+test=random``), in which every lane's valid stays high, indexes are drawn
uniformly over the 512 entries and the tables are loaded with every adjacency
entry's pointer uniform over 512 (finding D3). Indexes are not drawn by bank,
so one seed gives the same traffic at two and at four banks. The run is made
with the same seeds on revision B1's sources and on the derivative, over a
window long enough that the spread between seeds is stated and smaller than
the gain, and its FIGURE line gives the lookups per cycle. The derivative must
reach at least 10% more than revision B1. The released conflicts run offers at
most 5.0 lookups per cycle, which revision B1 nearly takes, so it cannot show
the gain.

Floorplan
~~~~~~~~~

Partition. Four macro columns, one per bank, stand from west to east in bank
order 0, 1, 2 and 3, with orientations MY, R0, MY and R0. The macro's pins lie
on its west edge in R0, so banks 0 and 2 are mirrored to face east. The outer
columns are flush with the west and east edges, and a corridor of 4.32 um
between banks 1 and 2 lies under a placement blockage. Banks 0 and 1 face each
other across the west bank channel, and banks 2 and 3 across the east one.
Each channel holds the addresses, write data, slot registers and multiplexers
of its two banks. The lane logic and the descriptor assembly stand in the
north band by the lane pins, and the update bus enters from the south. Each
column stacks six macros:

=================  ====================================
From the north     Macro
=================  ====================================
1                  Encapsulation slot 0, ``u_low``
2                  Encapsulation slot 0, ``u_high``
3                  Encapsulation slot 1, ``u_low``
4                  Encapsulation slot 1, ``u_high``
5                  Adjacency slot 0
6                  Adjacency slot 1
=================  ====================================

As in revision B, the columns stand on a strip of 4.32 um above the south
edge, where the update word crosses between the channels, and stacked macros
keep 2.16 um apart. The lowest read pin (``rd_out[0]``) lies 48 nm above a
macro's edge and cannot be reached next to the M4 obstruction of the macro
below it. A column is therefore

    4.32 + 6 x 21.6 + 5 x 2.16 = 144.72 um

tall, against 132.5 um in revision B and the 129.6 um of macros alone that the
plan first counted (finding D9).

The plan stacked the adjacency macros at the north. The encapsulation halves
were moved there before the freeze. The encapsulation words are two thirds of
the read data, and from the north of the columns they leave next to the lane
logic and cross between the two channels in the north band, where M4 is free.
From the south they crossed the inner columns at mid height on M6 alone. The
trial global route on one outline (124.416 by 163.08 um) shows the difference:

=============  ==============  ======================  ======
Run            Encapsulation   Overflowing gcell       On M6
               halves          edges
=============  ==============  ======================  ======
``b4_trial2``  South           1,005                   727
``b4_trial3``  North           41                      36
=============  ==============  ======================  ======

Outline. The first full pass, on 124.416 by 163.08 um, routed at 53.29% (run
``b4_pass0``). The outline was then fixed at revision B's width of 122.472 um
and a height of 163.08 um, on which the used area of run ``b4_pass0`` comes to
about 54.1%, or 54% as the floorplan check rounds it. On that outline the
partition routed at 54.14% in run ``b4_pass1``, 54.22% in run ``b4_pass2``
and 54.15% in run ``b4_pass3``. Revision B's width keeps
the column pin edges at 16.72, 42.356, 80.116 and 105.752 um and the M5 straps
at revision B's offset, which keeps every strap pair at least 0.1 um from
those edges. The width is four columns of 16.72 um, two bank channels of
25.636 um and the corridor, 66.88 + 51.272 + 4.32 = 122.472 um. The height
leaves a north band of 163.08 - 144.72 = 18.36 um of rows for the lane
registers, the arbiters, the queues and the descriptor outputs, against
revision B's 26.8 um. The 24 macros take 24 x 16.72 x 21.6 = 8,668 um2, 43.4%
of the outline.

Top. The top keeps revision B's arrangement: the west column of 60 um with the
staging buffers, the four partitions in a row along the north edge with
channels of 11.88 um, the south band of 36.72 um and the north strip of 5.48
um. The die is revision B's 604 um wide and 36.72 + 163.08 + 5.48 = 205.28 um
tall, which is revision B's 201.5 um and the partition's extra 3.78 um.

The derivative's RTL froze at ``derivative/b4/rtl.patch`` as committed in
f0f6fbf, with the clock gates in the SRAM wrappers, and its outline with it (record *Four-bank derivative: first full
pass and RTL freeze*). Utilization is that of run ``b4_pass3``, counted as
revision B counts it (cells, taps, spares and macros in the core), and the
top's counts the partitions as macros.

==================  ==========  ===========  ==========  ===========  ==============  ====================================
Level               Width (um)  Height (um)  Area (um2)  Utilization  Height / width  Channels (um)
==================  ==========  ===========  ==========  ===========  ==============  ====================================
``nhu_replica_b4``  122.472     163.08       19,972.7    54.15%       1.332           Bank channels 25.636, corridor 4.32
``nhu_top_b4``      604         205.28       123,989.1   68.3%        0.340           11.88 between partitions
==================  ==========  ===========  ==========  ===========  ==============  ====================================

Pins keep revision B's edges and order: lanes north, retire reports south,
ring west, and the scan ports where revision B has them. The partition's 596
signal pins are placed from revision B's pin table. Along the south edge each
position is mapped piece by piece between the column pin edges, which on
revision B's width leaves it in place, and along the west and east edges the
pins move up with the taller columns.

Clock tree
~~~~~~~~~~

The partition's register tree is built as revision B's, with the wrapper
clock gates as register sinks. The SRAMs are then clocked ahead of the
registers on purpose. The macro view holds its inputs for 50 ps after the
clock, and hold at FF also carries 10 ps of uncertainty and the 5 ps margin,
while a write-data input driven from ``u_upd_word_stage`` arrives about 55
ps after that register's clock (clock-to-output and one inverter). With the
SRAMs balanced to the mean register arrival, as in run ``b4_pass3``, each
write-data pin needed 10 to 25 ps more, and the repair gave 163 pins a delay
cell each, whose routed delay kept a median 27.2 ps of slack.

After the tree is built, each column of SRAMs gets a clock buffer of its own
on the partition's root clock net, placed beside the root buffer, and the
column's four wrapper gates move to it from their leaf nets. Its size is the
one of BUFx4f to BUFx16f that brings the column's SRAMs nearest 25 ps at FF
ahead of the mean register arrival (``MACRO_CLOCK_ADVANCE``). The gates' own
buffers stay as the tree builder made them. Putting the gates on the tree's
trunk net instead loaded it with their wires and made every register 67 ps
later at SS.

=====================================  ===================  ==================
Figure at FF unless stated             Run ``b4_pass3``     Closure
=====================================  ===================  ==================
SRAM clock against the register mean   -3 to +9 ps          -25 ps (target)
Delay cells at SRAM pins               163                  0
SRAM input hold, worst                 not taken            +10.0 ps
SRAM input setup at SS, worst          +152.8 ps            +122.2 ps
Read path hold, worst                  +195.8 ps            +175.7 ps
=====================================  ===================  ==================

The closure figures are those of the layout timer on the final partition
with its own parasitics (record *Four-bank derivative: closure*).

Power
~~~~~

Sign-off and the drop maps charge every macro of a type one fixed power.
Revision B charges each macro its accessed-every-cycle figure, which is exact
for the live slot's macros, because two conflict-free lanes on two banks read
both banks every cycle. With four banks the two lanes read two of the four
banks of a table in a cycle, and a batch writes one idle-slot word a cycle, so
in the peak workload no 128x64 is accessed in more than half of the cycles.
The kit gives no power for this macro, and a 128x64 accessed every cycle is
taken at the 256x64's 4 mW, the same word at half the depth. The partition's
limits charge each 128x64 2 mW, which is 4 mW at the busiest macro's rate of
one half (finding D8). The top's staging buffers keep 7 mW each. Charging 4 mW
to all 24 macros would put 96 mW of macros in each partition and the block's
drop near 3.3% at 1.25 times peak, for accesses that no cycle makes.

======================  ============  ====================
Macro power at peak     Revision B    Four-bank derivative
======================  ============  ====================
Each table macro        4 or 7 mW     2 mW
One column              11 mW         12 mW
One partition           44 mW         48 mW
======================  ============  ====================

The testbench counts the accesses of every macro in the peak workload and
lists their rates over the full-offer window that the workload run marks with
its figures ``window_start_ns`` and ``window_end_ns``, the window over which
sign-off times power. If any 128x64 is accessed in more than half of the cycles,
2 mW understates that macro and the drop stays open. The macro views give the
128x64 the access time (218 ps), setup and leakage (128.9 uW) of the 256-word
macros, and only a typical corner, so macro leakage in the views grows with
the number of macros, from 1.03 to 3.09 mW per partition. That is a figure of
the views. The derivative's power and drop are taken from its sign-off runs.

Sign-off times power over the workload run's full-offer window, 6,499 cycles
from 14,400 to 20,899 ns (section Power). In that window the busiest 128x64
is accessed in 0.268 of the cycles and the 98 macros of the block take 24.1
accesses a cycle. With the SRAM clocks gated, a partition draws 75.2 mW in the
window, 67.6 mW of it in its macros, against 58.8 mW over the whole run, and
the block 323.5 mW. The drop at that power is 0.297% in the partition and
1.32% in the top, and 1.77% on VDD and 2.02% on VSS for the whole block at
1.25 times (run ``b4_close4``, record *Four-bank derivative: closure*).

Budgets
~~~~~~~

Cells. The plan put the partition at about 22,000 cells, the requirements'
20,000 and about 10% for the read selection, addresses and write data of two
more banks, and the top at about 15,000. Synthesis gives about half of that,
as it did for release 1.0, whose partition came to 9,184 cells. The
derivative's first synthesis gave 10,346 cells in the partition, 2,852 of
them registers, which is 12.7% more than release 1.0's partition and eight
registers more (the column slot registers), and 6,051 cells in the top, 2,105
of them registers (run ``b4_pass2``). With the clock gates of the frozen RTL
they come to 10,224 and 6,221 cells (run ``b4_pass3``). The planned sizes are
therefore about
10,500 cells for the partition and 6,000 for the top, or 47,435 for the
block at synthesis, and the locked limits of 44,000 and 30,000 cells stand
well above them.

Area. On revision B's outline the 24 macros (8,668 um2, 241 um2 more than
revision B's eight) and about 10% more logic would have filled near 55.5%, so
the plan grew the outline by about 3%. The frozen outline is 2.4% larger than
revision B's (19,972.7 against 19,509.8 um2).

Timing. Both levels must keep +30 ps of setup at SS and +5 ps of hold at FF in
sign-off and in flat timing, in both modes, with insertion at most 600 ps and
skew at most 100 ps at SS and FF and the top's registers and taps within 10 ps
of the partitions' mean. The die keeps revision B's width and the partitions'
clock pins keep their places, so insertion is expected near revision B's 473
ps at SS. The plan allowed about 10 ps more for a die about 2% wider.

Routing. A 128x64 has 138 signal pins at a pitch of 0.144 um on M4 along one
21.6 um edge, so a column of six brings 828 wires to its channel edge against
about 2,700 M4 tracks along it. The partition has 3,312 macro signal pins
against revision B's 1,624. The read words going north stay at revision B's
768 wires. The grid keeps revision B's M5 strap pitch, because the vertical
layers are lightly used. In the global route of run ``b4_pass3`` M3 carries
36.3% and M5 22.7% of their capacity, and no vertical edge is more than one
track over. Of the 26 overflowing edges, 24 are horizontal ones on M6, and the
detailed router cleared all of them.

Power and drop. Each partition carries 48 mW of macros against revision B's 44
mW, and its logic is expected to grow by about 10%, from 26 to 29 mW. The plan
puts the block near 4 x 77 mW and the top's 22 mW, about 330 mW against
revision B's 302.7 mW. Drop scales by about 0.0064% per milliwatt on this
grid, which puts the block near 2.1% on VSS at 1.25 times peak against 3%, and
the partition near 0.35% at 1.25 times peak (revision B: 0.32%) against 0.63%,
which is the partition's 0.5% at peak.

The first full pass measured far more (run ``b4_pass2``): 119.2 mW in each
partition and 499.1 mW for the block. Sign-off adds each macro's own view to
the power that the limits charge, and the view charges 1.345 pJ at each clock
edge whether the macro is enabled or not, which is 2.69 mW a macro at 1 GHz.
In revision B that was 21.5 mW of the 26 mW taken above as logic. With 24
macros it is 64.6 mW, so a partition carried 48 mW from the limits, 67.8 mW
from the macro views (clock, pins and leakage) and 3.4 mW in its own cells.
The drop at 1.25 times peak came to 2.80% on VDD and 3.06% on VSS for the
whole block, and sign-off's top check read 2.09% on VSS against its 1.9% at
peak. With a clock gate in each wrapper (section Banks and memories) a macro
is charged its clock energy only in the cycles that access it. Run
``b4_pass3`` then gives 58.8 mW for each partition, 56.0 mW of it in the
macros, 257 mW for the block, 0.173% of drop per rail in the partition at
peak and 1.03% at the top (record *Four-bank derivative: first full pass and
RTL freeze*).

Run time. The derivative adds a partition and a top to ``make signoff``, about
40 minutes, so the release run takes about 170 minutes.

Floorplan
---------

Partition. The outline is fixed at RTL freeze from the routed partition and
the 54% target. The eight macros take 4 x 16.72 x 42.00 + 4 x 16.72 x 84.00
= 8,427 um2. In the first routed partition, cells, taps and macros took
10,529 um2 (run ``replica_route``), which needs 10,529 / 0.54 = 19,498 um2 of
outline, or 122.5 by 159.2 um at 1.3 times taller than wide. The frozen
outline is 122.472 by 159.3 um (2,268 sites by 590 rows, 19,510 um2, 1.30
times taller than wide). The partition routed in it uses 54.0% (run
``freeze``).

The width is made up as follows:

===================================  ==========
Part                                 Width (um)
===================================  ==========
Four macro columns                   66.88
Two bank channels                    2 x 25.636
Corridor between the inner columns   4.32
Total                                122.472
===================================  ==========

Each column is a ``fakeram_256x128`` with a ``fakeram_256x64`` on top, on a
strip of 4.32 um above the south edge and with a gap of 2.16 um between the
two macros, 132.5 um in all. That leaves a band of 26.8 um along the north
edge for the lane registers, the arbiters, the queues and the descriptor
outputs. Rows keep 2 um from every macro, so a channel row is 21.6 um long
and holds its taps, which need 14 um. The corridor is too narrow for rows and
lies under a placement blockage. Macros keep orientations N and MY so that
their M4 pins face the channel. The placement, pins and grid are listed in the
partition floorplan reference.

Top. The die is 604 by 201.5 um (121,706 um2). Its width is the west column
of 60 um for the staging buffers, the ring node and crossing and the
sequencer, then four partitions and three channels, 4 x 122.472 + 3 x 11.88
= 525.5 um, and 18.4 um of rows east of ``u_replica3``. The partitions stand
on the 0.144 um grid of the M3 and M5 tracks, so each channel is the largest
width on that grid within 12 um. A channel row would be
shorter than the 14 um that a tap needs, so the channels carry routing only,
under hard placement blockages. The height is a south band of 36.72 um for
the update trunk, the returns and the drain tracker beside the retire pins,
the partitions at 159.3 um, and a strip of 5.48 um along the north edge for
the buffers of the 1,640 lane ports. Each partition's lane pins stand
directly above the top's lane ports of the same bits. The staging buffers
stand 168.96 um tall against the west edge with their tops level with the
partitions' north edges, so they reach 9.7 um into the south band, and the
west pins lie below them at a pitch of 0.24 um.

=============================  ===============  ================================
Region                         Size (um)        Contents
=============================  ===============  ================================
West column                    60 wide          Staging buffers (pins east),
                                                ring node and crossing,
                                                sequencer, west pins below
Partition row                  525.5 long       Four partitions, 11.88 um channels
South band                     36.72 high       Trunk banks, returns, tracker
North strip                    5.48 high        Lane port buffers
=============================  ===============  ================================

Partitions route signals on M2 to M6 and the top on M2 to M7. M8 and M9
carry power only.

Power
-----

The static drop must stay within 3% per rail at 1.25 times peak power. Drop
scales with current, so at peak power the limit is 3% / 1.25 = 2.4%, which is
shared as 1.9% (11.97 mV at 0.63 V) for the top and 0.5% (3.15 mV) for a
partition, because the two drops add. Power is taken at the SS corner.

Peak power is that of the workload run's full-offer window, in which all
eight lanes offer conflict-free lookups every cycle while two batches
broadcast. The testbench prints the window's first and last time as the
figures ``window_start_ns`` and ``window_end_ns`` (6,499 cycles of the
workload run), and every sign-off configuration times power over that window
and not over the whole run, whose power-up, table loads and drain leave the
lanes idle. Sign-off sets one power per macro type, and the live slot's
macros are read every cycle in that workload, so every 256x64 macro is taken
at 4 mW and every 256x128 at 7 mW. A partition then draws 44 mW in macros
and about 66 mW in all, about 3 W/mm2 over its outline.

The bumps lie on a 50 um VDD/VSS checkerboard from the die origin, taken as
16 um pads until chip integration gives their positions, so the pads of one
rail are 71 um apart on the diagonal. The top grid is built from that
pattern. M8 and M9 straps of both rails run under every bump row and column,
and M7 meets the partitions' M6 power pins. In a partition, M5 straps reach
the macros' M4 supply bars and M6 straps form the partition's power pins.
The strap pitches and the drop runs that chose them are in the run records.

Test
----

Every register is scanned with muxed scan flops. Core chains 0 to 7 enter at
the west edge, pass ``u_replica0`` to ``u_replica3`` in order (each partition
has its own chains 0 to 7) and end in the top's own registers, walked from
east to west so that they finish at their ``scan_out`` pins on the west edge.
Chain 8 holds the ring domain. Reset synchronizers are not scanned, and no
chain ends on a synchronizer's first stage. Clock gates are the kit's ICG
cells behind a wrapper, with the test enable tied to ``scan_en``. The channel
between two partitions holds no cells, so each partition keeps the hold
margin of its scan outputs inside its own outline.

Protocol model
--------------

The epoch protocol was model-checked with Murphi before the sequencer, the
drain tracker and the partition epoch logic were written. The release 1.1
underflow block was added to both models before the patched RTL was run
against a bench, so the release 1.1 results below check the rules of this
section and not the patched RTL. The constant ``UNDERFLOW_BLOCK`` selects the
release. Release 1.1 is the default of the model files, and release 1.0,
which the released RTL implements, is run with the block taken out. ``make
model`` runs both models at both releases, a count limit run, and twelve
copies in which one design rule is broken on purpose, each of which must stop
with its own counterexample. It is not part of CI.

================  ==================================================================
Model             Content
================  ==================================================================
Messages          Sequencer, two staging buffers, update queues of depth 2 to two
                  partitions, ordered stamp streams of depth 2, the tracker, two
                  lookups that read the adjacency and then the encapsulation word,
                  retires, the error bits, ``TABLES_LOADED`` and software. Every
                  component takes one message at a time in any order, and a
                  message that a state does not expect is an error.
Pipeline          One rule is one core cycle. Sequencer, update trunk with its
                  banks, two partitions at the places of ``u_replica1`` (update
                  delay 3, one return bank) and ``u_replica3`` (delay 5, two
                  banks) with their 8-stage lanes, stamp streams, stop path, one
                  retire port, event, popcount and count registers, the underflow
                  event register, ``ERROR`` bit 0 and ``TABLES_LOADED``.
================  ==================================================================

Both models check ownership (no write to a slot of a replica while a lookup of
that replica stamped with its epoch is accepted and not retired), data (every
read returns the version that its epoch holds), order (stamps and epoch
reports, and every partition at the sequencer's epoch except while a flip is
on its way to it) and the counts (every count equals its stamps less its
retires). The message model checks that the sequencer can return to idle with
no batch queued from every reachable state when retires keep coming. The
pipeline model bounds the drain wait instead, and checks that no count passes
its limit and that a stamp is counted before its own retire.

Both models also tell a finished batch from a dropped one. A batch is finished
only by the last write of its replay, which follows its one flip, and once its
writes have reached every replica both slots of every replica hold it. A batch
dropped before its flip (in the drain check, the broadcast or the flip cycle)
leaves the epoch and every live slot unchanged. A batch dropped after its flip
(in the drain wait or the replay) must find ``TABLES_LOADED`` already clear,
and leaves the old slot of every replica without the batch, so it can never
pass for a finished one. A buffer is applying only while a batch is in
progress, and at release 1.1 no batch stays committed while
``RETIRE_UNDERFLOW`` is set.

Each run allows one unusual event: a core reset with retires still to come, a
staging parity error, an upset between the parity check and a write, or a
duplicate retire that finds its count at zero. At release 1.1 that retire sets
``RETIRE_UNDERFLOW``, and the block stays on until software clears it, which
software may do at any time. In the pipeline model the clearing write may also
fall in the cycle of the underflow event. The cases that were worked through
are a stamp in the cycle the flip arrives, a retire in the cycle of a stamp,
two partitions with different delays, lanes disabled in mid-traffic, the count
limit with stamps on their way, a commit during the replay, a parity abort
between the broadcast and the flip, an underflow in each busy state of the
sequencer and the clearing write in the cycle of the underflow event. Copies
with a probe rule, which ``make model`` does not run, showed that both models
reach a stop in every busy state and that the pipeline model reaches the
clearing write in the event cycle, also during a replay.

The pipeline model takes the release 1.1 cycles of the interface
specification, section Retire underflow block. A retire that
underflows at the retire port in cycle ``r`` is judged at the count register
in cycle ``r + 2``, and the underflow event register is high in ``r + 3``.
From ``r + 4`` ``ERROR`` bit 0 reads 1, ``TABLES_LOADED`` reads 0 and the
sequencer issues no write or flip. In that cycle a busy sequencer frees its
buffer and the staging control frees every committed one, and the sequencer is
idle from ``r + 5``. The message model takes the underflow, the stop and the
discard as one step. In the RTL the stop acts in the first cycle in which the
bit reads 1, and a clearing write takes effect only in the cycle after it, so
nothing can come between them.

While the change was added, the models gave three counterexamples. The first
reproduces a finding of the release 1.1 design review on purpose.

1. Flip split (finding E5). With the flip sent on the bus in a stopped flip
   cycle and the epoch toggle suppressed, both models fail the epoch check as
   soon as the flip is on its way. In the pipeline trace the false retire is
   at the retire port in the cycle in which the idle sequencer takes the
   batch, the only write is issued while the event register is high, and the
   bit first reads 1 in the flip cycle. The copies ``protocol_flip_split``
   and ``pipeline_flip_split`` keep this case.
2. The release 1.0 epoch check, which let a partition differ from the
   sequencer only in the drain wait (and in the message model also in the flip
   state), fails in both models at release 1.1. A stop in the first cycle of
   the drain wait returns the sequencer to idle while its flip is still on the
   trunk. The check was restated in the exact form above, which also catches
   the flip split before the flip reaches a partition.
3. A stopped batch leaves its writes in the idle slot. In the message trace a
   batch that writes both words stops in the flip cycle, software clears the
   block and commits a batch that writes only the adjacency word, and its flip
   makes the stopped batch's encapsulation word live, so a lookup reads data
   that was never applied. After a stop in the drain wait or the replay the
   old slot lacks the stopped batch, which the next flip exposes in the same
   way. The models' software therefore rewrites every word of the entry in
   its first batch after the block, which is the reload that the interface
   specification requires.

The following had to be decided for the models.

- The flip cycle counts as before the flip. A stop there keeps the live epoch,
  and the idle slot holds the whole batch.
- The models reload with the lanes enabled. Their only false retire is one
  that finds its count at zero, after which the counts are exact, so no
  lookup can be overrun. The procedure of the interface specification
  disables the lanes because a false retire that does not underflow at once
  leaves a count low.
- The pipeline model refuses a commit that lands in the first cycle in which
  the bit reads 1. The RTL accepts a commit made in the cycle before and
  discards it at the end of the next one, so the batch is applied in neither.
- A write of ``CONTROL.LANE_ENABLE`` = 1 in the cycle of the underflow event
  leaves ``TABLES_LOADED`` clear, as the event also wins over a clearing
  write of ``ERROR``.

Results of ``make model`` with the model files of revision B1. Every run used
4 threads, except the failing copies of the message model with one, one run
at a time, and the whole target took 13 min 9 s. Time is the checker's own,
without generating and compiling it. The failing pipeline runs stop at their
first counterexample, so their state counts vary from run to run
(``pipeline_clear_early`` took 1,515,607 to 2,413,398 states in six runs).

===========================  =================================  =========  =====  ====================================
Run                          Change                             States     Time   Result
===========================  =================================  =========  =====  ====================================
protocol                     none, revision B1                  6,185,874  192 s  pass
protocol_release_1_0         clear and block taken out,         4,734,394  143 s  pass
                             release 1.0
pipeline                     none, revision B1                  6,043,636  154 s  pass
pipeline_release_1_0         clear and block taken out,         4,123,430  108 s  pass
                             release 1.0
pipeline_limit               count limit run                    11,267     0 s    pass at ``COUNT_STOP + 17``
protocol_retires_dropped     retires dropped while disabled     1,627      0 s    fails, count differs from stamps
                                                                                  less retires, lost and cleared
                                                                                  reports
protocol_queue_kept          queue kept on a parity error       1,258,287  41 s   fails, a lookup reads another
                                                                                  version
pipeline_judge_early         drain judged at event registers    636,530    12 s   fails, write under a lookup in
                                                                                  flight
pipeline_net_delta           single net delta                   5,900      0 s    fails, false retire cancels a
                                                                                  stamp unseen
pipeline_report_next         flipped epoch reported in the      338,437    6 s    fails, retire before its stamp
                             flip cycle
pipeline_limit_tight         count limit one lower              11,266     0 s    fails, count above its limit
pipeline_wait_short          drain wait bound 11                660        0 s    fails, drain wait outlasts its
                                                                                  last retire
protocol_flip_split          flip sent in a stopped flip cycle  943        0 s    fails, epochs split
pipeline_flip_split          flip sent in a stopped flip cycle  11,639     1 s    fails, epochs split
protocol_buffer_kept         stop keeps the buffer              139        0 s    fails, buffer applying while the
                                                                                  sequencer is idle
protocol_queue_kept_blocked  stop keeps committed batches       42         0 s    fails, batch committed under the
                                                                                  block
protocol_loaded_kept         underflow keeps TABLES_LOADED      1,997      0 s    fails, batch dropped after its flip
                                                                                  with the tables marked loaded
protocol_clear_early         count cleared with a lookup of     150,145    4 s    fails, write under a lookup in
                             its epoch in flight                                  flight
pipeline_clear_early         count cleared with a lookup of     1,558,247  30 s   fails, write under a lookup in
                             its epoch in flight                                  flight
===========================  =================================  =========  =====  ====================================

What the models leave out. Both hold one entry. The message model gives that
entry two words, and the pipeline model one word read at cycles 2 and 5. Each
pipeline partition has one lane with at most one lookup in its pipeline, at
most two lookups are unretired in the block, and software acts at most once a
cycle. Bank conflicts, credits, readback arbitration, ECC and the ring domain
are not modelled. The workload, conflicts, readback, ecc and ring runs of the
testbench cover them. Without these cuts the pipeline model did not finish in
five minutes. As a run has one unusual event, an underflow never meets a parity
error or a core reset, and the clearing write meets an underflow event only
while the bit is clear. A false retire that finds other lookups of its epoch
counted is not offered, so the case in which the block protects lookups (two
false retires, with the count still low when the underflow is seen) is not
modelled. The test cases below cover these for the testbench.

Revision B1. Both models take the in-flight count clear of revision B1. The constant
``COUNT_CLEAR`` selects it, and revision B1 is the default of the model
files. A run may lose one retire report in the egress path, as its one
unusual event, so the count of that epoch stays one high and the next drain
of the epoch waits. Software then writes the ``INFLIGHT`` register of the idle
epoch while its count is not zero, once no partition stamps that epoch and
none of its lookups, stamps or retires is left. This stands for the wait-out
of the egress pipelines from the flip. The message model takes the clear as
one step. In the pipeline model the write is decoded with ``STATUS.EPOCH`` in
cycle ``t``, passes one register stage, and the count update of cycle
``t + 1`` makes the count zero, so it reads zero from ``t + 2``. That update
drops the stamps and retires of the epoch, and a retire in it that finds the
count below itself still raises the underflow event.

The counts rule gains a term for lost and cleared reports. In the message
model every count, plus the lookups that a clear wrote off, equals its stamps
less its retires plus its lost reports. A clear sets the lost reports of its
epoch to zero and writes off the counted lookups of that epoch that have not
retired. In the pipeline model the reference count keeps a lost report,
because its stamp stays in the count. A clear takes from the reference what
it takes from the count, and the lookups among it that were not lost are
carried as written off. A retire of a written-off lookup finds its count at
zero and sets ``RETIRE_UNDERFLOW``, as the RTL does. With the counts rule of
release 1.1 the message model fails at the lost report and the pipeline model
fails at the clear ("false retire cancelled a stamp unseen"), which is finding
C3 of the design review. With the term, ``protocol`` and ``pipeline`` pass.
Probe copies, which ``make model`` does not run, showed that in both models a
batch whose drain waited on a lost report finishes after the clear. The drain
wait bound of the pipeline model does not count while the idle epoch holds a
lost report.

The copies ``protocol_clear_early`` and ``pipeline_clear_early`` let software
clear the count without the wait-out (``CLEAR_WAITS_OUT`` false). Both stop at
the ownership check with "write to a slot while a lookup of its epoch is in
flight". In the message trace a batch flips, a lookup of the old epoch is
stamped on a partition that the flip has not yet reached, its count of one is
cleared, the old epoch is judged drained, and the first write of the replay
reaches that partition while the lookup is still reading. In the pipeline
trace the clear is written while a lookup of the old epoch is in stage 5 of
the lane at ``u_replica1``, the count reads zero two cycles later, the replay
starts, and its write reaches that replica while the descriptor is delivered
and not retired. The checker stops at the write, so the later retire of that
lookup, which finds its count at zero and sets ``RETIRE_UNDERFLOW``, is not
part of either trace. The testbench case Count clear and flip covers it.

The following was also decided for revision B1.

- A lost report is a run's one unusual event, so it never meets a core reset,
  a parity error or an underflow, and a core reset never meets a clear on its
  way. The models offer no write to the live epoch's ``INFLIGHT`` register.
- The failing copies of the message model are checked on one thread. With
  four threads the search order varies, and ``protocol_queue_kept`` stopped in
  some runs at a second symptom of its broken rule ("finished batch missing
  from a slot") instead of its own message.
- Release 1.1 and revision B, the function without the clear, are not run on
  their own. Their states are the states of the revision B1 runs in which no
  report was lost, so every invariant is checked on them, but the liveness of
  the message model without the clear is not checked again. The release 1.0
  runs take the clear out as well, and their state counts equal those of
  release 1.1's record.

Rules
~~~~~

The models fixed the following rules for the RTL.

1. The drain of an epoch is judged from the count register together with the
   stamp epochs of the popcount stage of the same cycle. The result may be
   registered before the sequencer acts on it.
2. ``stamp_epoch`` is sent every cycle, with or without a stamp, and passes
   every return stage together with ``stamp_valid``.
3. In the cycle in which a flip is in a partition's input register, lookups
   are stamped with the old epoch, and ``stamp_epoch`` of the next cycle
   reports the old epoch.
4. Stamp and retire totals stay apart until the count register, and retires
   are subtracted first.
5. A stamp must be in its count at least one cycle before its own retire can
   be subtracted. Any stage added to the stamp return uses up this margin.
6. Retire reports are discarded in the event register while counting is off.
   Counting starts in the cycle of the CONTROL write with ``LANE_ENABLE`` = 1,
   before the lane enable reaches any partition, and continues while the
   lanes are disabled later.
7. The lane enable goes on the update bus in a cycle without a write or a
   flip. A later CONTROL write replaces a value that is still waiting.
8. Ownership holds per replica. During a broadcast, partitions that have
   already flipped run lookups of the new epoch while farther partitions
   still receive writes into their own copy of that slot, so the block-wide
   count of that epoch is not zero during the broadcast.
9. After ``APPLY_PARITY`` the queued batch is discarded and commits are
   refused until software clears the error.
10. A duplicate or early retire is visible only when it finds its count at
    zero. Otherwise the count runs one low until the last real retire of that
    epoch sets ``RETIRE_UNDERFLOW``, and a drain can end while a lookup is
    still in flight. After ``RETIRE_UNDERFLOW`` software must treat the tables
    as not loaded and reload both slots with the lanes disabled.
11. A core reset clears the trunk banks, the return banks and every tracker
    stage in the same cycle as the rest of the core.

Release 1.1 adds the following rules.

12. While ``RETIRE_UNDERFLOW`` is set, commits are refused and committed
    batches are discarded with their buffers freed, as with ``STAGE_PARITY``
    and ``APPLY_PARITY``.
13. A batch in progress stops in the first cycle in which the bit reads 1,
    whatever its state. No write or flip is issued from that cycle, its buffer
    is freed, and the sequencer is idle from the next cycle. A flip sent
    before that cycle stands, and the old slot is not replayed.
14. In the flip cycle one term gates both the flip on the bus and the
    sequencer's epoch toggle. Gating only one of them splits the epoch, and
    the next drain never ends.
15. The underflow event clears ``TABLES_LOADED`` at the edge at which it sets
    the bit, so a batch stopped after its flip is never seen with the tables
    marked loaded. The event wins over a write of ``CONTROL.LANE_ENABLE`` = 1
    in the same cycle.
16. A write of 1 to ``ERROR`` bit 0 in the cycle of an underflow event leaves
    the bit set.
17. After the block, software reloads both slots before it commits any other
    batch. A stopped batch leaves its writes in the idle slot, even when it
    stopped in the flip cycle, and the flip of a later batch that writes only
    some entries would make them live.

Test cases
~~~~~~~~~~

Each counterexample is also a case for the testbench. The expected outcome is
given at the ports.

Flip race. A lookup is offered to ``u_replica3`` in the cycle in which the
flip of a batch reaches it, and its retire is held back. The lookup returns
the old version with the old epoch, the old epoch's count (``INFLIGHT0`` or
``INFLIGHT1``) stays at one, ``STATUS.BUSY`` stays set and a readback of the
old slot shows the old data until the retire arrives. Only then does the
replay start and ``STATUS.BUSY`` clear. Run: review.

Stamp in the flip cycle. A lookup accepted in the cycle in which the flip
reaches its partition returns the old version with the old epoch and is
retired with its ``lane_rsp_epoch``. No ``RETIRE_UNDERFLOW`` is set and
both counts return to zero. Run: review.

False retire against a stamp. With the counts at zero, a retire of epoch ``e``
with no descriptor behind it is presented at offsets around the cycle in which
a lookup's stamp of epoch ``e`` reaches the count. Where the false retire is
counted no later than that stamp, ``RETIRE_UNDERFLOW`` is set and the count
reads one. Where it comes later it cancels the stamp without an error and the
count reads zero. Over the offsets the outcome changes exactly once. In both
cases, once the lookup's own retire has arrived, ``RETIRE_UNDERFLOW`` is set
and the count reads zero. Run: review.

Lanes disabled in mid-traffic. Under traffic, software writes
``CONTROL.LANE_ENABLE`` = 0 and keeps retiring. Both counts reach zero,
``STATUS.COUNTING`` stays set, and a batch committed afterwards completes.
Run: review.

Count limit. Lookups run without retires until a count reaches the stop
level. ``STATUS.STOPPED`` is set, every ``lane_req_ready`` goes low, and the
count stops at 64,583 or below. Retires then lower it and the lanes resume.
The case is run in both epochs. Run: review.

Parity abort with a queued batch. A word is upset after the parity check of a
batch whose replay is under way while a second batch is queued.
``APPLY_PARITY`` is set, ``STATUS.TABLES_LOADED`` is cleared, the queued
batch is discarded (both buffers free) and every commit is refused with
``COMMIT_REFUSED`` until the error is cleared. After software reloads and
commits the failed batch, every lookup returns the reloaded data. The same
upset on the last word of a broadcast sends no flip, and ``STATUS.EPOCH``
keeps its value. An upset cannot be caused from the ports, so the testbench
must change a word in its model of the staging buffer after the check. Run:
unit bench ``apply_parity`` (``make unit``), which upsets a word in the
broadcast and in the replay, each with a batch queued.

The cases below are for release 1.1. They are cases of two runs of the patched
testbench, underflow (``+test=underflow +seed=10``) and underflow_meet
(``+test=underflow_meet +seed=11``), and ``+case=NAME`` runs one case alone.
The first two follow the stops and the flip split of the models. The
false-retire cases, the meetings and the resets lie outside the models and
follow the release 1.1 design review.

In each case ``b`` is the first cycle in which ``ERROR.RETIRE_UNDERFLOW``
reads 1, four cycles after the retire that underflows is at
``retire_valid``. A batch is held in its drain check or its drain wait by a
lookup whose retire the testbench holds back. Registers are read over the
ring some tens of cycles after ``b``, so the testbench checks the cycle
``b`` itself through the writes and flips that reach the partitions, by
readback of both slots in every replica. After each case the error is
cleared, the entries left in the loading buffer, if any, are committed and
must reach both slots of every replica, and the lanes are enabled again.

Underflow in each sequencer state. In every case of this group
``TABLES_LOADED`` reads 0 after ``b``, ``STATUS.BUSY`` is clear and every
committed buffer is free, a commit is refused with ``COMMIT_REFUSED``, the
loading buffer keeps its entries, and both counts read as the model gives
them. No write or flip issued in ``b`` or later reaches a partition, and
every lookup returns the version in the slot of the epoch that it was
stamped with. Run: underflow, with these cases:

================  ============================================================
Case              Set-up and outcome
================  ============================================================
idle              Two batches have completed and a third is being loaded.
                  Its entries are in neither slot until they are committed
                  after the bit is cleared. An idle sequencer takes a
                  committed batch in its first idle cycle, in which
                  ``STATUS`` shows it committed with no buffer applying.
check             A batch waits in its drain check. It is in neither slot,
                  and ``STATUS.EPOCH`` keeps its value.
broadcast         ``b`` falls three cycles before the flip cycle of a batch
                  of six words. The idle slot of every replica holds the
                  first three words and the live slot none, and no flip is
                  sent.
drain             A batch of two words has flipped and waits in its drain
                  wait. The flip stands, ``STATUS.EPOCH`` shows the new
                  epoch, the new live slot holds the batch and the old slot
                  does not.
queued            As drain, with a second batch committed behind it
                  (``BATCH`` reads no buffer free). The second batch is in
                  neither slot. Both buffers are freed in the same cycle,
                  and the interface specification leaves open which of them
                  then takes the loading.
replay            ``b`` falls in two successive cycles of the replay of a
                  batch of six words, one trial each. The live slot holds
                  the batch. The old slot of every replica holds the same
                  leading words of it, at least one and fewer than six, and
                  the later trial holds exactly one more. Every other entry
                  of the old slot keeps its old version.
================  ============================================================

Underflow in the flip cycle. A batch of six words waits in its drain check
until the held retire is released, and lane 0 offers a lookup in every
cycle. The first lookup that returns with the new epoch places the flip,
because it is accepted four cycles after the flip is issued. With ``b`` in
the flip cycle, the cycle after the last write of the broadcast, no flip is
sent, ``STATUS.EPOCH`` and ``lane_rsp_epoch`` keep their values, and the
idle slot of every replica holds the whole batch while the live slot holds
none of it. With ``b`` one cycle earlier, the last word is not written. With
``b`` one cycle later, in the first cycle of the drain wait, the flip is
issued in the same cycle as without an underflow and stands, the new live
slot holds the batch, and the old slot is not replayed. Case flip_queued
stops a batch in its flip cycle that was committed behind another batch in
its drain wait, so that its drain check, broadcast and flip follow the replay
of the batch ahead, which reaches both slots. In case flip, the batch
committed after each stop passes its drain check and completes, which a split
epoch would prevent.
Run: underflow, cases flip and flip_queued.

One false retire. A batch of three words has flipped and waits in its drain
wait on one lookup of the old epoch ``e``, whose retire is held back. A
retire of ``e`` with no descriptor behind it brings the count to zero, the
drain ends, and the replay writes the slot of ``e`` while that lookup is
still unretired, so both slots hold the batch. Its own retire then
underflows. ``RETIRE_UNDERFLOW`` is set, ``TABLES_LOADED`` is cleared, both
counts read zero, commits are refused, and both slots are left as they were.
The case shows what the block cannot undo. Run: underflow, case false_one.

Two false retires. A lookup of the idle epoch is held unretired, so a batch
of three words waits in its drain check. Two lookups of the live epoch ``e``
are accepted in ``u_replica0`` and ``u_replica1``, and their retires are
held back. Two retires of ``e`` with no descriptor behind them, two cycles
apart, bring the count of ``e`` to zero without an error. The first genuine
retire of ``e`` then underflows and stops the batch in its drain check while
the second lookup of ``e`` is still unretired. Once the held retire of the
idle epoch is released the batch does not resume. It is in neither slot, so
no write reaches the slot of ``e`` under its lookup. The last genuine retire
of ``e`` underflows as well, the bit stays set, both counts read zero, and
lookups of the held entries and of the batch's adjacency entries on every
lane return the live version. At release 1.0 the batch runs once the idle
epoch drains, finds the count of ``e`` at zero after its flip, and replays
into the slot of ``e`` under that lookup. Run: underflow, case false_two.
Two false retires in one cycle against a batch that waits on the drain of
their own epoch, which underflow at once, are not run.

Clearing write and underflow. With ``RETIRE_UNDERFLOW`` set, software writes
1 to ``ERROR`` bit 0, and a second false retire is timed so that ``b``
falls from 8 cycles before to 40 cycles after the first core cycle that
follows the write's last flit, in steps of six cycles and then of one cycle
wherever the outcome changes. Where the underflow event comes before the
cycle of the write, the write clears the bit. From the cycle of the write
on, the bit reads 1 afterwards, because the event either keeps it set or
sets it again, and a commit is refused with ``COMMIT_REFUSED``. The outcome
changes exactly once over the offsets, and ``ERROR`` reads as the model
gives it in every trial. Run: underflow_meet, case clear_meet.

Commit behind the clearing write. With the bit set and a batch in the loading
buffer, a write of 1 to ``ERROR`` bits 0 and 3 is sent, and a COMMIT follows
as soon as the response of the write has been collected. The commit is
accepted and the batch reaches both slots of every replica. Run:
underflow_meet, case clear_commit.

Lane enable and underflow. With the lanes disabled and the error clear, a
write of ``CONTROL.LANE_ENABLE`` = 1 is timed against an underflow over the
same offsets as the clearing write. Where the event comes before the cycle of
the write, ``TABLES_LOADED`` reads 1 afterwards. From the cycle of the write
on, it reads 0. In every trial every ``lane_req_ready`` is high afterwards, so
the lane enable itself is never blocked. When case clear_meet runs first in
the same run, the outcome must change at the same offset as for the clearing
write. Run: underflow_meet, case lane_enable.

Parity fault and underflow. A batch of eight words whose last word has a
parity error is committed while a held lookup keeps it in its drain check,
and an underflow is timed against the commit from 8 cycles before to 48
cycles after its last flit. As ``b`` moves later, the outcomes follow in
this order and each must be seen:

1. The commit reaches the staging control in cycle ``b`` or later and is
   refused. ``ERROR`` reads ``RETIRE_UNDERFLOW`` and ``COMMIT_REFUSED``.
2. The commit is accepted, and the batch is dropped in its drain check
   before the check reaches the last word. ``ERROR`` reads
   ``RETIRE_UNDERFLOW`` alone.
3. The parity error is found no later than ``b``, and the batch is refused
   for it. ``ERROR`` reads ``RETIRE_UNDERFLOW`` and ``STAGE_PARITY``, which
   is also the outcome when both fall in one cycle.

In every trial a readback of the batch's first word in the slot that it
would write shows the old data. Run: underflow_meet, case parity.

Readback and underflow. A readback of the slot that a held batch of two
words would write is timed against an underflow from 8 cycles before to 40
cycles after its last flit, in steps of four cycles. Every readback is
answered without error and returns the data that the model holds for the
slot, and the batch is dropped. Run: underflow_meet, case readback.

Ring reset alone while blocked. Lookups are offered on every lane at half
rate, a batch is in the loading buffer, and an underflow sets the bit. A
ring reset of three ring cycles follows, and the header of a COMMIT is the
first flit taken after it, at the fourth edge. The commit is refused with an
error response and ``COMMIT_REFUSED``. ``ERROR``, ``STATUS`` and ``BATCH``
read as the model gives them, so the bit and the block are kept, and the
loading buffer keeps its entries, which reach both slots once the bit is
cleared. Run: underflow_meet, case ring_reset.

Core reset alone while blocked. Lookups are offered on every lane at half
rate, a batch is in the loading buffer, and an underflow sets the bit.
``core_rst_n`` is then held low for 20 cycles. From the cycle in which it
rises, an ENTRY_LOAD is sent with a COMMIT right behind it, and the pair is
sent again while the ring side answers with error responses because the core
is still in reset. A pair sent more than 40 cycles after the release must be
carried out. Its commit is accepted, because the reset cleared the bit and
the block with the staging state, and the one entry reaches both slots of
every replica. ``lane_req_ready`` stays low from the reset until software
enables the lanes, after a reload of both slots of every entry. Run:
underflow_meet, case core_reset.
