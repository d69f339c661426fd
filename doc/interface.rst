Interface
=========

This chapter defines what is seen at the ports of ``nhu_top`` and of its
partition ``nhu_replica``, and what the registers do. It is written to be
verified from. The constants named here are in the design package
(``rtl/nhu_pkg.sv``).

Release 1.0 is the RTL in ``rtl/``. Release 1.1 differs from it only in what
a retire underflow does to updates, as section Retire underflow block
describes, and its sources add the patches in ``eco/underflow_block/``.
Revision B, the 1.0 GHz part from release 1.4 on, has release 1.1's function.
Revision B1 (release 1.5) adds a clear of the idle epoch's in-flight count and
a revision register to it, as section In-flight count clear describes, with
the patches in ``eco/count_clear/``. The four-bank derivative (release 1.6)
has revision B1's function with four banks per table in place of two, and is
built from revision B1's sources with patches of its own
(``derivative/b4/``). It differs only in where entries lie (section Lookup
lanes), in the cycle that a readback takes (section Requests that meet) and in
the value of ``REVISION`` (section Registers). Everything else holds for all
of them.

Ports of nhu_top
----------------

Lane bits ``2p`` and ``2p+1`` belong to partition ``u_replica<p>``. A bus of
per-lane fields holds lane ``l`` at bits ``[W*l +: W]``.

===================  =========  =====  ===========  ==========================================
Port                 Direction  Width  Clock        Function
===================  =========  =====  ===========  ==========================================
core_clk             in         1                   Core clock, 1.0 GHz
core_rst_n           in         1      async        Core reset, active low
lane_req_valid       in         8      core_clk     Lookup request valid, one per lane
lane_req_ready       out        8      core_clk     Lookup request ready, from a register
lane_req_index       in         72     core_clk     Adjacency index, 9 bits per lane
lane_req_tag         in         128    core_clk     Packet tag, 16 bits per lane
lane_rsp_valid       out        8      core_clk     Descriptor valid
lane_rsp_epoch       out        8      core_clk     Epoch with which the lookup was stamped
lane_rsp_desc        out        1280   core_clk     Descriptor, 160 bits per lane
lane_rsp_tag         out        128    core_clk     Tag of the request
retire_valid         in         8      core_clk     Retire report valid, two slots per egress pipeline
retire_epoch         in         8      core_clk     Epoch of the retired descriptor
ring_clk             in         1                   Ring clock, 250 MHz, asynchronous to core_clk
ring_rst_n           in         1      async        Ring reset, active low
ring_in_valid        in         1      ring_clk     Flit valid from the previous node
ring_in_sop          in         1      ring_clk     First flit of a packet
ring_in_data         in         16     ring_clk     Flit
ring_out_valid       out        1      ring_clk     Flit valid to the next node
ring_out_sop         out        1      ring_clk     First flit of a packet
ring_out_data        out        16     ring_clk     Flit
ring_node_id         in         4      static       Node address on the ring, a strap
scan_en              in         1                   Scan shift enable
scan_in              in         9                   Scan chain inputs, chains 0 to 7 core, 8 ring
scan_out             out        9                   Scan chain outputs
===================  =========  =====  ===========  ==========================================

``ring_in_sop`` and ``ring_out_sop`` are read only with the valid of their
port. When ``ring_out_valid`` is low, ``ring_out_sop`` and ``ring_out_data``
are zero.

Ports of nhu_replica
--------------------

============================  =========  =====  ==================================================
Port                          Direction  Width  Function
============================  =========  =====  ==================================================
core_clk                      in         1      Core clock
core_rst_n                    in         1      Core reset, synchronous to core_clk, from the top
lane_req_valid, _ready        in, out    2      Lookup handshake, lanes 0 and 1
lane_req_index                in         18     Adjacency index, 9 bits per lane
lane_req_tag                  in         32     Packet tag, 16 bits per lane
lane_rsp_valid, _epoch        out        2      Descriptor valid and stamped epoch
lane_rsp_desc                 out        320    Descriptor, 160 bits per lane
lane_rsp_tag                  out        32     Tag
upd_valid                     in         1      Update bus operation valid
upd_op                        in         2      Operation: 0 write, 1 read, 2 flip, 3 lane enable
upd_table                     in         1      0 adjacency, 1 encapsulation
upd_slot                      in         1      Version slot written or read
upd_index                     in         9      Entry index
upd_word                      in         128    Encoded word (adjacency in bits [63:0])
stamp_valid                   out        2      A lookup was accepted on this lane one cycle earlier
stamp_epoch                   out        1      Epoch of the lookups that ``stamp_valid`` reports
stamp_hold                    in         1      Stop accepting lookups
rdbk_valid                    out        1      Readback beat valid
rdbk_data                     out        16     Readback beat
err_corrected                 out        2      The response of this cycle had a corrected error
err_uncorrectable             out        2      The response of this cycle had an uncorrectable error
scan_en                       in         1      Scan shift enable
scan_in, scan_out             in, out    8      Scan chains 0 to 7
============================  =========  =====  ==================================================

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 250 MHz. The two are
asynchronous. Every register of a domain is reset synchronously, from a
register stage behind a two-stage synchronizer that the reset input clears
asynchronously, so the domain takes and leaves its reset at clock edges.
The held data registers of the ring crossing are the exception. They are
loaded only with a new request or answer, and the other domain can still be
sampling them for a few of its cycles after a reset, so a reset there would
corrupt a transfer. Both clocks must run while their reset is asserted.

Core domain. The synchronizer output passes two register stages in the top
and one more in the top or in each partition, so every core register enters
and leaves reset in the same cycle. Counting rising edges of ``core_clk``:

- Lookups sampled at the fourth and later edges after ``core_rst_n`` falls
  are refused (``lane_req_ready`` is low). Lookups accepted at the first to
  third edges are lost without a response, as is every lookup still in
  flight. Responses of lookups in flight can still appear up to the third
  edge, and none appears from the fourth.
- Counting from the edge at which ``core_rst_n`` is first sampled high, the
  domain leaves reset at the fifth edge. The lanes are disabled by the reset,
  so a lookup sampled at the sixth edge, in the first cycle after the reset,
  is refused, and ``lane_req_ready`` stays low until software enables the
  lanes.

A fall of ``core_rst_n`` shortly before an edge can count from the next edge,
because the register stage behind the synchronizer samples it.

Ring domain. The synchronizer output resets the ring registers through one
register stage. The node still handles the flit sampled at the first rising
edge of ``ring_clk`` after ``ring_rst_n`` falls, but a request that this flit
completes is dropped. Flits sampled from the second edge after the fall,
through the third edge at which ``ring_rst_n`` is sampled high, are dropped
and not forwarded. The flit sampled at the fourth edge is taken. A fall of
``ring_rst_n`` shortly before an edge can likewise count from the next edge.
After a ring reset the node drops every flit until one with ``sop``.

What each reset does alone:

==================  ===========================================================================
Reset               Effect
==================  ===========================================================================
core_rst_n alone    Clears the epoch (to 0), both in-flight counts, the staging state and every
                    queued batch, the error and status registers, the lane enable and the
                    tables-loaded flag. Lookups in flight are lost. Retire reports are
                    discarded until software enables the lanes. The ring side answers every
                    request that was outstanding or arrives before the crossing has reopened
                    with an error response (see Core reset seen from the ring, section
                    Register ring).
ring_rst_n alone    Drops flits that arrive during it and abandons a packet in progress, so a
                    partial entry load is never written. The response buffer is cleared. A
                    request whose last flit was sampled before the first edge after
                    ``ring_rst_n`` falls is still carried out, and its response is lost. A
                    request whose last flit is sampled at that edge is dropped. The core
                    domain is not affected.
==================  ===========================================================================

Table contents survive both resets, but after a core reset the two slots of
an entry can differ. The tables are reported as not loaded until software
enables the lanes.

Lookup lanes
------------

A lookup is accepted in a cycle in which ``lane_req_valid`` and
``lane_req_ready`` of its lane are both high. ``lane_req_ready`` comes from a
register and does not depend on ``lane_req_valid``. It is low while the core
domain is in reset, while the lanes are disabled, while ``stamp_hold`` is high
(at the top: while an in-flight count is at or above the stop level), and
while all five credits of the lane are taken. An offer need not be held
until it is accepted, and only accepted lookups have any effect.

The lookup is stamped with the partition's epoch ``E`` in the cycle it is
accepted. It reads adjacency entry ``lane_req_index`` in slot ``E``, takes the
entry's 9-bit pointer, reads encapsulation entry ``pointer`` in slot ``E`` and
returns:

=================  ============================================================
Field              Value
=================  ============================================================
lane_rsp_desc      ``{next_hop[46:0], uncorrectable, encap[111:0]}``
lane_rsp_epoch     ``E``
lane_rsp_tag       ``lane_req_tag`` of the request
=================  ============================================================

``next_hop`` is bits [55:9] of the adjacency entry, ``encap`` is the
encapsulation entry, and ``uncorrectable`` is set when any of the three
stored words had an uncorrectable error. Data with a corrected error is
returned corrected. Data with an uncorrectable error is returned as read,
without correction, and the pointer taken from such an adjacency word is
followed as read.

Each lane returns its responses in request order. There is no order between
lanes. When ``lane_rsp_valid`` is low, ``lane_rsp_desc``, ``lane_rsp_epoch``
and ``lane_rsp_tag`` keep the values of the lane's last response. After a
core reset they read zero from the fifth edge after ``core_rst_n`` falls
(section Clocks and resets) until the lane's next response. There is no
backpressure on responses.

Latency. Without a bank conflict, and without a readback at the macros the
lookup reads (at its banks in the four-bank derivative), a lookup accepted in
cycle ``t`` is returned with ``lane_rsp_valid`` high in cycle ``t + 8``. The
four-bank derivative has the same latency. A lookup that waits at an arbiter
is returned later by the cycles it waited.

Throughput. Each lane can accept one lookup every cycle, so a partition takes
two and the block eight. Adjacency entries are in bank ``index mod BANKS``,
encapsulation entries in bank ``pointer mod BANKS``. ``BANKS`` is 2, and 4 in
the four-bank derivative, where the banks are ``index mod 4`` and
``pointer mod 4``. When both lanes need the same bank of one table in a
cycle, one of them waits, whichever slot each reads. The lane that waited at
the last conflict of that arbiter wins the next one (lane 0 wins the first
after reset). Each arbiter keeps its own turn.

Credits. A lookup holds a credit of its lane from acceptance until it wins
the encapsulation bank, which is four cycles without waiting. The credit is
returned in the cycle of the win and counted in the ready register of that
cycle, so a credit is unusable for five cycles, and five credits per lane give
one lookup per cycle. Every credit has its own storage entry ahead of the
arbiters, so a waiting lookup is never overwritten. Whatever the conflicts,
every accepted lookup returns exactly once.

Stamp stream
------------

Each partition reports its stamps in one ordered stream. ``stamp_valid[l]`` is
high in cycle ``t + 1`` when lane ``l`` accepted a lookup in cycle ``t``.
``stamp_epoch`` in cycle ``t + 1`` is the epoch that lookups accepted in
cycle ``t`` were stamped with, whether or not any were. The top therefore
learns that a partition has flipped from ``stamp_epoch``, in order with its
stamps.

Retire reports
--------------

Retire slot ``s`` of egress pipeline ``q`` is bit ``2q + s`` of
``retire_valid`` and ``retire_epoch``. Each set bit retires one descriptor of
epoch ``retire_epoch``. The system must retire every delivered descriptor
exactly once, dropped packets included, and no earlier than the cycle after
``lane_rsp_valid``.

Per cycle and per epoch ``e`` the drain tracker takes the number of retires
``R`` and of stamps ``S`` and sets

    count[e] = max(count[e] - R, 0) + S

A retire that would take a count below zero is discarded and sets
``RETIRE_UNDERFLOW``. A duplicate or early retire is detected only when it
finds its count at zero. Otherwise the count stays one low until the last
retire of that epoch, and a batch applied meanwhile can overwrite a slot
under a lookup. After ``RETIRE_UNDERFLOW`` software must treat the tables as
not loaded, disable the lanes, wait out the egress pipelines and reload both
slots. In release 1.1 the underflow also stops updates until software clears
it (section Retire underflow block). Retire reports are discarded without error from a core
reset until the first write of ``CONTROL.LANE_ENABLE = 1`` after it. From then
on they are counted, also while the lanes are disabled later.

In-flight limit. Each count is 16 bits. While either count is at or above
64,512 (``COUNT_STOP``), every lane's ready goes low, and ``STATUS.STOPPED``
is set. Stamps of up to ten cycles per lane are still on their way when the
stop level is seen, so at most 64,583 lookups of one epoch can be in flight,
inside the 65,535 that a count holds.
The system must keep fewer than 64,512 descriptors of one epoch in flight for
full rate.

Batches
-------

Software changes the tables in batches of 1 to 256 entry writes. Each entry
write is one 128-bit staging word:

==========  ======  ==================================================
Bits        Width   Field
==========  ======  ==================================================
[127]       1       Table: 0 adjacency, 1 encapsulation
[126:118]   9       Entry index
[117:6]     112     Data; an adjacency entry uses bits [61:6]
[5:0]       6       Even parity: bit ``k`` covers bits ``i`` of [127:6]
                    with ``(i - 6) mod 6 = k``
==========  ======  ==================================================

An adjacency entry's 56 data bits are ``{next_hop[46:0], pointer[8:0]}``.
Unused data bits of an adjacency staging word are written as zero.

A batch goes through these steps:

1. ENTRY_LOAD packets fill the loading staging buffer in order. COMMIT queues
   it with its length, and loading moves to the other buffer if that is free.
2. The sequencer reads the whole batch and checks every word's parity, while
   it waits until the idle epoch's count is zero and all four partitions
   report that they stamp with the live epoch.
3. It writes each entry, in staging order, to the idle slot of all four
   replicas, one per cycle, with check bits added.
4. A flip follows the last write on the update bus. Each partition flips when
   the flip reaches it.
5. When the old epoch's count is zero and all four partitions report the new
   epoch, the same batch is written into the old slot. The buffer is then
   free.

Writes of one batch to one entry take effect in order, so the last wins.
``STATUS.EPOCH`` changes when the flip is sent. A drain wait counts the
cycles of step 2 or 5 in which the drain is not met, step 5 from the cycle
after the flip cycle. It sets ``DRAIN_TIMEOUT`` in the first of these cycles
in which the cycles already counted are at or above ``DRAIN_LIMIT``, which
under an unchanged limit is its cycle ``DRAIN_LIMIT + 1``. It then keeps
waiting, with ``STATUS.DRAINING`` set from the next cycle until the drain
ends. A write of ``DRAIN_LIMIT`` that reaches the status unit in cycle ``w``
applies from cycle ``w + 1``, also to a wait in progress. A limit at or below
the cycles that the wait has already counted therefore sets
``DRAIN_TIMEOUT`` in cycle ``w + 1``, and ``ERROR.DRAIN_TIMEOUT`` and
``STATUS.DRAINING`` read 1 from cycle ``w + 2``. A parity error found in
step 2 refuses the batch at once, without waiting for the drain.

Readbacks and lane-enable operations are sent on the update bus only while
the sequencer is idle or in a drain wait, never from the start of a
broadcast to its flip, nor during a replay. A lane-enable operation that
waits together with a readback is sent first.

Check bits. Each stored 64-bit word is ``{check[7:0], data[55:0]}``. Check
bit ``j`` is the exclusive OR of the data bits ``i`` whose column
``ECC_COLUMN[i]`` has bit ``j`` set, where ``ECC_COLUMN`` lists the 56 bytes
of weight three in ascending order. An encapsulation entry is stored as
``{word(encap[111:56]), word(encap[55:0])}``. On a read the syndrome is the
recomputed check bits XOR the stored ones. A syndrome equal to a data bit's
column or of weight one is a single error and is corrected. Any other
non-zero syndrome is uncorrectable.

Parity errors. A parity error in step 2 refuses the batch before anything is
written (``STAGE_PARITY``). One found in step 3 or 5, from an upset after the
check, stops the batch at that word without a flip (``APPLY_PARITY``) and
marks the tables as not loaded. After either error the sequencer discards
a queued batch and refuses every commit until software clears the error bit.
After ``APPLY_PARITY`` software must reload and commit the failed batch
first, which rewrites the half-written slot, and then write
``CONTROL.LANE_ENABLE = 1`` again to mark the tables loaded.

Error injection. ``INJECT`` flips up to two chosen bits of the next encoded
word that the sequencer writes (broadcast or replay), and then clears
itself. One bit gives a correctable error, and two bits in one 64-bit word an
uncorrectable one. Where bit A and bit B name the same bit, it is flipped
once. Bits 64 to 127 have no effect on an adjacency word.

Retire underflow block
----------------------

In release 1.1, while ``ERROR.RETIRE_UNDERFLOW`` is set, the top stops
applying batches, as it already does while ``STAGE_PARITY`` or
``APPLY_PARITY`` is set. No register, port or address is added.

==============================  ===============  ==============================================
Item                            Release 1.0      Release 1.1
==============================  ===============  ==============================================
Commit                          accepted         refused, sets ``COMMIT_REFUSED``
Committed batch not yet taken   applied later    discarded, its buffer is freed
Batch in progress               runs to its end  no further write or flip, its buffer is freed
                                                 and the sequencer returns to idle
``STATUS.TABLES_LOADED``        kept             cleared by the underflow
Entry load, readback            as usual         unchanged
Lane enable, retire counting    as usual         unchanged
==============================  ===============  ==============================================

A batch is in progress from the drain check through the broadcast, the flip
and the drain wait to the end of its replay.

Cycles. Let ``b`` be the first core cycle in which ``ERROR.RETIRE_UNDERFLOW``
reads 1. The retire that underflows is at ``retire_valid`` in cycle
``b - 4``, and ``STATUS.TABLES_LOADED`` reads 0 from cycle ``b``.

- The last write or flip that the sequencer sends is the one it issues in
  cycle ``b - 1``, which leaves its output register in cycle ``b``. From
  cycle ``b`` it issues none.
- A sequencer that is busy in cycle ``b`` reports its batch ended in that
  cycle. Its buffer and every committed buffer read free (or loading, where
  loading moves to it) from cycle ``b + 1``, and the sequencer is idle from
  cycle ``b + 1``. The partitions keep every write and flip sent before.
- If cycle ``b`` is the flip cycle, the cycle after the last write of the
  broadcast, no flip is sent and ``STATUS.EPOCH`` keeps its value. The idle
  slot then holds the whole batch and the live slot is unchanged.
- If the flip was sent before cycle ``b``, it stands. The new epoch stays
  live and the old slot is not replayed, so the two slots differ for the
  entries of that batch.
- A commit that reaches the staging control in cycle ``b`` or later is
  refused. One in cycle ``b - 1`` is accepted and then discarded at the end
  of cycle ``b``.
- The loading buffer keeps its entries, and entry loads continue.
- A write of ``CONTROL.LANE_ENABLE = 1`` in cycle ``b - 1``, the cycle of the
  underflow event, leaves ``TABLES_LOADED`` clear, as with ``APPLY_PARITY``.
  One in a later cycle sets it.

A write of 1 to ``ERROR`` bit 0 in cycle ``w`` clears the bit from cycle
``w + 1``, and a commit from that cycle on is accepted. If another underflow
event is in cycle ``w``, the bit stays set and updates stay stopped. A core
reset clears the bit and the block with the rest of the core domain. A ring
reset alone leaves both.

What the block cannot undo. A single false retire (duplicate or early) makes
its epoch's count run one low. The drain of that epoch then ends while its
last lookup is still in flight, and a batch can write the slot that lookup
reads before anything is seen. The retire that finally underflows is that
lookup's own, after which the count is exact again. The block therefore
protects lookups only from the second false retire of an epoch on, when the
count is still low at the moment of the underflow and lookups of that epoch
are still in flight. After any underflow software must still treat the
tables as not loaded, disable the lanes, wait out the egress pipelines,
clear the error and reload both slots.

In-flight count clear
---------------------

In revision B1 software can set the in-flight count of the epoch that is not
live to zero. A retire report that the egress pipelines lose leaves its
epoch's count one high for good, so the next drain of that epoch never ends.
The sequencer waits in its drain check or drain wait, sets ``DRAIN_TIMEOUT``
and keeps waiting, and without the clear only a core reset ends the wait. The
epoch that is not live takes no new stamps, so once the egress pipelines can
hold no descriptor of it, its count holds only lost reports.

=============================================  =============  ==========================================
Item                                           Revision B     Revision B1
=============================================  =============  ==========================================
Write to ``INFLIGHT0`` while ``STATUS.EPOCH``  Ignored        Clears the count of that epoch, whatever
is 1, or to ``INFLIGHT1`` while it is 0                       the value written
Write to ``INFLIGHT0`` while ``STATUS.EPOCH``  Ignored        Ignored
is 0, or to ``INFLIGHT1`` while it is 1
Response to either write                       No error       No error
Read of ``REVISION`` (0x0B)                    0              0x0001
Write to ``REVISION``                          Ignored        Ignored
=============================================  =============  ==========================================

Cycles. Let ``w`` be the core cycle in which the write reaches the status
unit. The write is decoded with the value that ``STATUS.EPOCH`` has in cycle
``w``, the count of that epoch takes zero at the end of cycle ``w + 1``, and
``INFLIGHT0`` or ``INFLIGHT1`` reads zero from cycle ``w + 2``. That is one
cycle later than a write of ``ERROR`` takes effect.

In the count update at the end of cycle ``w + 1`` the stamps and retires of
the cleared epoch are dropped. A retire of that update that would take the
count below zero still sets ``RETIRE_UNDERFLOW``, because the underflow is
judged on the count before the clear. The other epoch's count is updated as
usual. The drain of the cleared epoch is judged from its count as before, so
a drain check or drain wait that waited on it ends as if retires had brought
the count to zero. ``DRAIN_TIMEOUT`` stays set until software writes 1 to it.

Resets. A core reset clears both counts and any clear on its way. The decoded
write is low from the first clock of the reset, and the count's own reset
wins over a clear. A ring reset that cuts the REG_WRITE packet short abandons
it, so no clear follows. A write that the core had already taken is carried
out and its response is lost, as for any request.

No port can tell a clear on its way when a core reset begins from the
reset's own clear, in revision B1 and in the four-bank derivative alike. The
clear keeps no state of its own. It acts only on the count of its epoch, in
the one count update after its strobe, and the reset zeroes both counts in
that update or an earlier one. A count of zero can only end a drain wait and
start the replay, and the drain judgement, the sequencer, the update trunk
and the partitions' input registers are cleared by the same reset in the same
cycle as the counts. The write's ring response is formed when the write
reaches the status unit, a cycle before the clear's update, and is the same
for a write that clears and for one that is ignored. The ports differ only
when a replay write has reached the tables before the reset, because table
contents survive it, and by then the clear has taken effect and is no longer
on its way.

Early clear. A clear made while a lookup of that epoch is still in flight
lets a batch write that epoch's slot under the lookup. The lookup's own
retire then finds the count at zero and sets ``RETIRE_UNDERFLOW``, which
stops updates as section Retire underflow block describes, so an early clear
is seen afterwards. A stamp of that epoch dropped by the clear has the same
outcome.

``REVISION`` tells revision B1 (0x0001) from revision B and earlier releases
(0). The four-bank derivative (0x0100) has the clear as well.

Register ring
-------------

The ring carries 16-bit flits with valid and a start-of-packet flag, and has
no backpressure. The node forwards every packet that is not addressed to it
with one cycle of delay and unchanged. A packet is addressed to the node when
its header names ``ring_node_id``. Flits of one packet may be separated by
idle cycles.

Header flit: ``[15:12]`` node, ``[11:8]`` command, ``[7:0]`` register address
(zero for other commands).

==============  ====  =====  ==================================================
Command         Code  Flits  Content after the header
==============  ====  =====  ==================================================
REG_WRITE       1     2      Value
REG_READ        2     1
ENTRY_LOAD      3     9      Staging word, bits [127:112] first
COMMIT          4     1
ENTRY_READ      5     2      ``{table, slot, replica[1:0], 000, index[8:0]}``
RESPONSE        8     10     Status flit and eight data flits, sent empty
==============  ====  =====  ==================================================

The node removes a request addressed to it from the ring (its flits leave as
idle cycles). A packet that a new ``sop`` cuts short is abandoned and never
carried out. Extra flits beyond a command's length are ignored, and a packet
with another command code is removed and ignored.

Every request gets one response, held in the node's response buffer. The node
takes a new request only while no request is outstanding and no response is
waiting. Otherwise the request is dropped and the waiting response's status
records the drop. The ring master collects a response by sending an empty
RESPONSE packet of full length to the node, which fills in the status and data
flits as the packet passes and forwards it. A response is consumed when its
last data flit has been sent. Nodes send nothing else of their own, so a
response never meets a foreign packet.

Status flit of a response:

======  ==================================================================
Bit     Meaning
======  ==================================================================
15      Valid: a response was waiting (otherwise the flit and data are zero)
14      Error: the request was not carried out
13      Set when the core domain has been in reset since the last response
        that carried this bit was consumed, power-up included. A ring reset
        that begins more than five ring cycles after the core domain left
        reset clears it, and one that begins within five ring cycles of that
        may clear it. The core domain leaves reset at the fifth ``core_clk``
        edge from the one that first samples ``core_rst_n`` high (section
        Clocks and resets)
12      A request was dropped because one was outstanding or waiting
11:8    Command of the request answered
7:0     Register address of a REG_READ or REG_WRITE, else zero
======  ==================================================================

Data flits carry the register value (REG_READ, in the first data flit, the
rest zero) or the stored codeword of ENTRY_READ, bits [127:112] first (an
adjacency word in bits [63:0], the upper half zero). Other responses, and
every error response, carry zero data. A packet addressed to the node with
an unknown command code gets no response and is not recorded as a drop.

Core reset seen from the ring. The core holds its reset indication, and keeps
its side of the crossing closed, until the ring domain has acknowledged it.
The ring side then answers the outstanding request, if any, with an error
response, and answers with an error response every request whose last flit
is sampled before the crossing has reopened, at most five ring cycles after
the core domain leaves reset. So even a reset of a single core cycle always
ends an outstanding request.

Registers
---------

Registers are 16 bits, in the core domain, and reached with REG_WRITE and
REG_READ. Writes to read-only registers and to unlisted addresses are ignored
and answered without error. Reads of unlisted addresses return zero. Bits
that a register does not list read zero, and writes to them are ignored. In
revision B1 a write to the count of the epoch that is not live clears that
count (section In-flight count clear).

A write of ``CONTROL`` takes effect in the cycle it arrives for
``LANES_ENABLED``, ``TABLES_LOADED`` and the counting of retire reports, and
is answered at once. The lane-enable operation then waits for a cycle of the
update bus without a write or flip, and a later write replaces a value that
is still waiting. When an event and a register write meet in one cycle, a
new error event wins over a write of 1 to the same ``ERROR`` bit, a write to
``INJECT`` wins over its automatic clearing, and a write to ``CORRECTED`` or
``UNCORRECTABLE`` clears it and loses that cycle's events.

========  =============  ====  =====================================================
Address   Name           Type  Content
========  =============  ====  =====================================================
0x00      ID             RO    0x4E48
0x01      CONTROL        RW    [0] LANE_ENABLE. A write sends a lane-enable operation
                               to all partitions; writing 1 also sets TABLES_LOADED
                               and starts the counting of retire reports
0x02      STATUS         RO    See below
0x03      ERROR          W1C   Sticky errors, see below
0x04      DRAIN_LIMIT    RW    Drain wait limit in core cycles, reset 0xFFFF
0x05      INJECT         RW    [6:0] bit A, [7] enable A, [14:8] bit B, [15] enable B;
                               cleared when applied
0x06      CORRECTED      RC    Responses with a corrected error, saturating; a write
                               clears it
0x07      UNCORRECTABLE  RC    Responses with an uncorrectable error, saturating; a
                               write clears it
0x08      INFLIGHT0      RO    Count of epoch 0. Revision B1: a write while
                               STATUS.EPOCH is 1 clears it, and one while
                               STATUS.EPOCH is 0 is ignored
0x09      INFLIGHT1      RO    Count of epoch 1. Revision B1: a write while
                               STATUS.EPOCH is 0 clears it, and one while
                               STATUS.EPOCH is 1 is ignored
0x0A      BATCH          RO    [8:0] entries in the loading buffer, [9] loading
                               buffer number, [10] no buffer free for loading
                               (bits [9:0] then read zero)
0x0B      REVISION       RO    [15:8] product, 0 for two banks and 1 for four
                               banks. [7:0] revision within the product.
                               Revision B1: 0x0001.
                               Four-bank derivative: 0x0100. Revision B and
                               earlier releases do not list it, so it reads 0
========  =============  ====  =====================================================

STATUS:

=====  ===============  =========================================================
Bit    Name             Meaning
=====  ===============  =========================================================
0      EPOCH            Live epoch as sent by the sequencer
1      LANES_ENABLED    Value of CONTROL.LANE_ENABLE
2      TABLES_LOADED    Set by writing LANE_ENABLE = 1, cleared by a core reset
                        and by APPLY_PARITY (in release 1.1 also by
                        RETIRE_UNDERFLOW)
3      BUSY             A batch is committed and not yet applied in full
4      DRAINING         The current drain wait has set DRAIN_TIMEOUT and goes on
5      STOPPED          An in-flight count is at or above the stop level
6      COUNTING         Retire reports are counted (see Retire reports)
9:8    BUFFER0          0 free, 1 loading, 2 committed, 3 applying
11:10  BUFFER1          As BUFFER0
=====  ===============  =========================================================

After a core reset buffer 0 is loading and buffer 1 is free.

ERROR (each bit stays set until a write of 1 to it):

=====  ================  =====================================================
Bit    Name              Set when
=====  ================  =====================================================
0      RETIRE_UNDERFLOW  A retire report found its epoch's count at zero
1      STAGE_PARITY      A batch was refused before writing, for parity
2      APPLY_PARITY      A broadcast or replay stopped on a parity error
3      COMMIT_REFUSED    A commit was refused: empty batch, no loading buffer,
                         or STAGE_PARITY or APPLY_PARITY set (in release 1.1
                         also RETIRE_UNDERFLOW)
4      LOAD_OVERRUN      An entry load found no loading buffer, or a full one
5      DRAIN_TIMEOUT     A drain wait exceeded DRAIN_LIMIT
=====  ================  =====================================================

Requests that meet
------------------

==========================================  =========================================================
Case                                        Outcome
==========================================  =========================================================
Both lanes on one bank of one table         One waits a cycle, by the turn rule above. Both return,
                                            each lane in order.
Lookup and readback at one macro            Two banks: the readback takes a cycle in which no lookup
                                            of either epoch uses that macro. After four cycles
                                            without one, both lanes' lookups to that table hold for
                                            one cycle.
Lookup and readback at one bank             Four-bank derivative: the readback takes a cycle in
                                            which no lookup of either epoch uses that bank of its
                                            table, in either slot. After four cycles without one,
                                            both lanes' lookups to that table hold for one cycle.
Entry write and lookup at one macro         Cannot meet: a slot is written only while no lookup of
                                            its epoch is in flight.
Write and flip                              In update-bus order: the flip follows the batch's last
                                            write in every partition.
Readback and flip                           In update-bus order. A readback sent after the flip
                                            reads the named slot, arbitrated as above.
Commit during a broadcast, drain or replay  Queued in the other buffer and applied after the
                                            current batch, unless a parity error discards it.
Commit while a parity error is set          Refused, COMMIT_REFUSED.
Commit while RETIRE_UNDERFLOW is set        Release 1.0: accepted. Release 1.1: refused,
                                            COMMIT_REFUSED.
Underflow and parity error in one cycle     Release 1.1: both error bits are set and the batch
                                            stops at that word, as for either alone.
Underflow and clearing write in one cycle   ERROR bit 0 stays set, in both releases. In release
                                            1.1 updates stay stopped.
Count clear and a stamp of its epoch in     Revision B1: a write to INFLIGHTe in cycle ``w`` takes
one count update                            the count update of cycle ``w + 1``. Stamps of ``e`` in
                                            that update or earlier are gone, and stamps in later
                                            updates are counted from zero. A stamp of a lookup
                                            accepted in cycle ``a`` is in the update of cycle
                                            ``a + 3 + b``.
Count clear and a retire of its epoch in    Revision B1: the retire is dropped, without an
one count update                            underflow if the count before the clear holds it. A
                                            retire in the next update finds the count at zero and
                                            sets RETIRE_UNDERFLOW.
Count clear and an underflow in one count   Revision B1: RETIRE_UNDERFLOW is set, judged on the
update                                      count before the clear, and the count is zero.
Count clear and flip                        Revision B1: the write is judged on STATUS.EPOCH in its
                                            own cycle. A write to the old epoch's count in the flip
                                            cycle meets it still live and is ignored. One in the
                                            next cycle clears it, and the retires of its lookups
                                            still in flight then set RETIRE_UNDERFLOW.
Count clear and drain judgement             Revision B1: the judgement in the cycle of the clear's
                                            update still sees the count before the clear. The drain
                                            can end from the next cycle, once every partition
                                            reports the new epoch. Stamps of the old epoch still on
                                            their way are counted after the clear and keep the
                                            drain waiting.
Count clear with a lookup of that epoch in  Revision B1: the count reads zero, and a batch can write
flight                                      the slot under the lookup. Its retire sets
                                            RETIRE_UNDERFLOW.
Write to the live epoch's INFLIGHT          Ignored, whatever the value, and answered without
register                                    error. In revision B1 the count and a drain that it
                                            holds are unchanged.
Count clear during a core reset             A write whose clear reaches the tracker in a reset
                                            cycle is answered with an error and the reset bit.
                                            Both counts read zero after the reset and no clear
                                            follows. A write whose last flit is sampled more than
                                            five ring cycles after the core domain has left reset is
                                            carried out as usual.
Ring reset in a REG_WRITE to INFLIGHT0      The packet is abandoned and no clear follows. The count
                                            and a drain that it holds are unchanged, and the next
                                            packet with sop is taken.
Entry load with no loading buffer           Dropped, LOAD_OVERRUN, error response.
Retire and stamp of one epoch in a cycle    Retires are subtracted first, then stamps added.
Ring request while one is outstanding       Dropped, recorded in the waiting response.
Core reset in mid-traffic                   As the reset table. Lookups in flight are lost and their
                                            retires, if any arrive, are discarded without error.
Ring reset in mid-packet                    The packet is abandoned; the next packet with sop is
                                            taken.
Lookup in the first cycle after core reset  Refused: the lanes are disabled (sixth edge, see above).
Flit in the first cycle after ring reset    Taken if it has sop (fourth edge, see above).
==========================================  =========================================================

Start-up
--------

After power-up or a core reset, software loads both slots of every entry with
ordinary batches (each batch fills both slots), waits until the egress
pipelines can hold no retire report from before the reset, and writes
``CONTROL.LANE_ENABLE = 1``. Entries that were never written read as
undefined data and must not be looked up.

Update bus
----------

The update bus is internal, from the top's trunk to each partition. The
partition registers it on entry. Write and read take ``upd_table``,
``upd_slot`` and ``upd_index``. A flip toggles the partition's epoch. A lane
enable sets the partition's lane enable to ``upd_word[0]``. A read is sent
only to its target partition, which answers with eight cycles of
``rdbk_valid``. Beat ``k`` carries codeword bits ``[16k+15:16k]``, and
``rdbk_data`` is zero between readbacks.
