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
exceeds 64,583, which a 16-bit count holds with 952 to spare. The interface
specification quotes the looser 64,640 (16 cycles on every lane).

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
is released through a two-stage synchronizer in its own domain, and the core
reset reaches every core register of both levels through stages of equal
depth, as the interface specification, section Clocks and resets, requires.
Functional registers use it synchronously, and a clock gate is held open while
reset is asserted.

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

Peak power is the workload run with all eight lanes conflict-free while a
batch broadcasts. Sign-off sets one power per macro type, and the live slot's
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
drain tracker and the partition epoch logic were written. ``make model`` runs
both models and seven copies in which one design rule is broken on purpose,
each of which must stop with its own counterexample. It is not part of CI.

================  ==================================================================
Model             Content
================  ==================================================================
Messages          Sequencer, two staging buffers, update queues of depth 2 to two
                  partitions, ordered stamp streams of depth 2, the tracker, two
                  lookups that read the adjacency and then the encapsulation word,
                  retires and software. Every component takes one message at a
                  time in any order, and a message that a state does not expect
                  is an error.
Pipeline          One rule is one core cycle. Sequencer, update trunk with its
                  banks, two partitions at the places of ``u_replica1`` (update
                  delay 3, one return bank) and ``u_replica3`` (delay 5, two
                  banks) with their 8-stage lanes, stamp streams, stop path, one
                  retire port, event, popcount and count registers.
================  ==================================================================

Both models check ownership (no write to a slot of a replica while a lookup of
that replica stamped with its epoch is accepted and not retired), data (every
read returns the version that its epoch holds), order (stamps and epoch
reports, and a partition never more than one flip behind the sequencer) and
the counts (every count equals its stamps less its retires). The message
model checks that every committed batch completes from every reachable state
when retires keep coming. The pipeline model bounds the drain wait instead,
and checks that no count passes its limit and that a stamp is counted before
its own retire.

Each run allows one unusual event: a core reset with retires still to come, a
staging parity error, an upset between the parity check and a write, or a
duplicate retire. The cases that were worked through are a stamp in the cycle
the flip arrives, a retire in the cycle of a stamp, two partitions with
different delays, lanes disabled in mid-traffic, the count limit with stamps
on their way, a commit during the replay and a parity abort between the
broadcast and the flip.

Results of ``make model`` (2 threads, on a shared machine). The failing runs
stop at their first counterexample, so their state counts vary from run to
run.

=======================  =========  =======  =====================================================
Run                      States     Time     Result
=======================  =========  =======  =====================================================
Messages                 3,284,882  116 s    pass
Pipeline                 3,272,003  155 s    pass
Pipeline, count limit    11,267     1 s      pass at ``COUNT_STOP + 17``
Count kept while         1,333      0 s      fails, count differs from stamps less retires
disabled, off
Queue discarded on       1,467,173  18 s     fails, a lookup reads another version
parity, off
Drain judged at event    670,834    26 s     fails, write under a lookup in flight
registers
Single net delta         1,606      0 s      fails, false retire cancels a stamp unseen
Flipped epoch reported   528,162    18 s     fails, retire before its stamp
in the flip cycle
Count limit one lower    11,260     0 s      fails, count above its limit
Drain wait bound 11      946,576    40 s     fails, drain wait outlasts its last retire
=======================  =========  =======  =====================================================

What the models leave out. Both hold one entry. The message model gives that
entry two words, and the pipeline model one word read at cycles 2 and 5. Each
pipeline partition has one lane with at most one lookup in its pipeline, at
most two lookups are unretired in the block, and software acts at most once a
cycle. Bank conflicts, credits, readback arbitration, ECC and the ring domain
are not modelled. The workload, conflicts, readback, ecc and ring runs of the
testbench cover them. Without these cuts the pipeline model did not finish in
five minutes.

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
