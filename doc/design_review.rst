Design review
=============

The plan was reviewed before any design work, against the requirements and
the plan alone. Each finding below is a case
that fails on the plan as it stood, with the fix that the plan took and the
test or run that covers it. Runs named in lower case are runs of the
testbench (``make bench``). A second review of the revised plan found
six more cases, whose rules are now part of the interface specification.

First review
------------

=====  ==========================================  ========  ==========================================  ===========================================
Row    Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ===========================================
R1     A lookup that loses the adjacency bank      serious   A queue per lane ahead of each arbiter,     conflicts (both lanes on one bank, every
       has no storage, so the next request                   five credits per lane, each with a          request returns once, a batch afterwards
       overwrites it. The lost lookup never                  storage entry, stamped once at acceptance   completes), workload (throughput)
       retires and updates stop.
R2     A core reset alone clears the counts        serious   Lanes disabled after a core reset and at    core_reset
       while old retires are still to come, so               power-up, retires discarded until the
       they later cancel new stamps and a slot               first lane enable, software reloads both
       is overwritten under a lookup.                        slots before enabling
R3     A core reset between the flip and the       serious   Tables reported as not loaded after a       core_reset (reload, then readback of both
       replay leaves the two slots different                 core reset, reload of both slots required   slots in every replica)
       for good.
R4     A stamp and a duplicate retire of one       serious   Stamp and retire totals kept apart,         review (false retire swept across the
       cycle cancel in a single net delta,                   retires subtracted first and clamped at     stamp's cycle), pipeline model
       unseen.                                               zero with a sticky error
R5     A readback of the slot just made idle       moderate  Every readback arbitrated against lookups   readback (old slot read right behind a
       meets lookups stamped before the flip                 of either epoch at its macro                flip under full offer)
       at the same macro.
R6     A clock-gated register keeps its            moderate  A clock gate opens while reset is           four-state reset check, sign-off
       power-up value through reset, so the                  asserted                                    gate-level runs of both levels (run
       partitions stamp 1 while the tracker's                                                            freeze)
       epoch is 0.
R7     The IR split leaves the top 1.6%, and a     serious   Split 1.9% top and 0.5% partition at peak   bare-grid drop run (1.10% of 1.9%),
       platform-style grid under 3 W/mm2 with                power, M8 and M9 from the bump pattern,     partition drop runs, sign-off IR at both
       bumps 71 um apart drops 3 to 4%.                      bare-grid drop run before the outline       levels and the IR maps of both rails (run
                                                             freeze                                      freeze)
R8     The 12 um channels and the strip above      moderate  Channels under hard placement blockages,    floorplan check in CI, shift-mode hold at
       the partitions have no usable rows for                5 um strip for the port buffers, scan hop   the placed top; sign-off electrical
       taps or port buffers.                                 hold kept inside each partition             checks of both levels (run freeze)
R9     The partition outline sized from the        moderate  Outline 122.472 by 159.3 um, fixed at RTL   floorplan check in CI on the placed
       synthesized area gives 57% once scan,                 freeze from the first routed partition's    partition and on the routed one (54.0%,
       taps, hold buffers and the clock tree are             area, 54% judged on the routed partition    run freeze)
       in.
R10    A parity error found while broadcasting     moderate  The whole batch is parity-checked during    ecc (staging parity error refuses the
       leaves the idle slot half written.                    the drain wait, before the first write      batch before any write)
=====  ==========================================  ========  ==========================================  ===========================================

Two points were raised and not changed. Macro power at each macro's access
rate was proposed in place of the accessed-every-cycle figure. Sign-off sets
one power per macro type and the live slot's macros are read every cycle in
the peak workload, so the grid is sized for the higher figure. The latency
of the plan's pipeline was counted both as 8 and as 9 cycles. Both are inside
the limit of 12, and the specification fixes it at 8.

Second review
-------------

=====  ==========================================  ========  ==========================================  ===========================================
Case   Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ===========================================
1      A parity error in a replay, followed by a   serious   No flip, queued batch discarded and every   unit bench apply_parity (upset in the
       queued batch, makes the half-written slot             commit refused until software clears the    broadcast and in the replay, each with a
       live.                                                 error                                       batch queued), ecc, message model
2      Lanes disabled in mid-traffic leave a       serious   Retires discarded only between a core       review, message model
       count that never drains, so the next                  reset and the first lane enable
       batch never completes.
3      A ring response that a node sends on its    moderate  The master sends empty RESPONSE packets     ring
       own collides with foreign flits.                      of full length, which the node fills in
4      A ring reset in mid-packet makes the node   moderate  sop on both ring ports, a new sop abandons  ring
       decode payload as a header.                           a packet, flits dropped after reset until
                                                             one with sop
5      The ring domain misses a core reset of a    moderate  Reset indication held until the ring        ring (core reset of one cycle with a
       single cycle, so an outstanding request               domain acknowledges it                      request outstanding)
       never ends.
6      An in-flight count overflows while the      moderate  16-bit counts, stop level 64,512, at most   review (stop level in both epochs),
       lanes keep stamping.                                  64,583 reached                              pipeline model (limit exact)
=====  ==========================================  ========  ==========================================  ===========================================

Release 1.1
-----------

The release 1.1 change was reviewed in the same way, against the
requirements, the proposed change and the released design, before the
models or the RTL were changed. The first proposal was a read-only register
``UNDERFLOW_SOURCE`` that recorded the retire slots and the epoch of each
underflow, so that software could trace a bad retire to its egress pipeline.
Its review found four cases. Runs and cases named in lower case belong to
the patched testbench (``eco/underflow_block/``), which the release 1.1
sign-off configuration runs with the others.

=====  ==========================================  ========  ==========================================  ===========================================
Row    Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ===========================================
E1     The register names the wrong pipeline in    serious   Register dropped. The underflow now stops   underflow, cases idle, queued, check,
       the commonest case. Epoch 0 holds three               updates instead, clears ``TABLES_LOADED``   broadcast, flip, flip_queued, drain and
       lookups that egress pipelines 0, 1 and 2              and refuses commits until software clears   replay (an underflow in every state of the
       will retire, and pipeline 3 sends a                   it                                          sequencer)
       duplicate retire (count 2, no error).
       Pipelines 0 and 1 retire (count 0), and
       the genuine retire of pipeline 2
       underflows and is recorded.
E2     Read-then-clear loses source bits. An       moderate  Dropped with E1                             none
       underflow between the read and the
       clearing write, some 50 core cycles apart
       over the ring, is cleared unseen.
E3     The scan shift check reads the released     moderate  The change adds no flip-flop. The checks    scan shift check of the ECO's top, on the
       chain report, so the register's                       of the ECO's top read the chains of its     chains traced in its own database
       flip-flops in a chain would fail it on the            own database                                (``make signoff``)
       ECO's top.
E4     The budget placed the new paths in the      moderate  The budget names the west column for        sign-off timing and flat timing of the
       south band, but the tracker's popcount and            every new path                              ECO's top
       count stages and ``retire_underflow``
       stand in the west column beside the
       status unit. Only the event registers are
       in the south band.
=====  ==========================================  ========  ==========================================  ===========================================

The register was dropped for the change that the interface specification
describes in section Retire underflow block, and the replacement was
reviewed in turn.

=====  ==========================================  ========  ==========================================  ===========================================
Row    Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ===========================================
E5     An underflow in the flip cycle splits the   serious   In the flip state one term gates both the   underflow, cases flip and flip_queued, and
       epoch. The stop skips the sequencer's                 flip on the bus and the epoch toggle. The   the model copies
       epoch toggle while the flip decode still              live epoch stays and the idle slot holds    ``protocol_flip_split`` and
       puts the flip on the bus, so every                    the whole batch                             ``pipeline_flip_split`` (``make model``)
       partition flips and the sequencer does
       not. The next drain never ends
       (``DRAIN_TIMEOUT``), and only a core
       reset recovers.
E6     The ECO route cannot be kept to the         serious   Every net whose wiring changes is counted,  ECO sign-off checks ``frozen`` and
       changed nets. The router also moves                   under a ceiling from a trial route. After   ``goals`` (cells added, removed, moved and
       neighbouring wires and the clock trunk,               routing every endpoint of both modes is     resized, nets rerouted), the ECO's timing
       which starts beside this logic, so a                  timed at SS and FF, and hold is repaired    stage (every endpoint at SS and FF, and a
       ceiling taken from the patch fails. A                 wherever it moved                           list of the endpoints within 30 ps of a
       moved trunk wire can take the top's worst                                                         hold miss at FF whose hold moved against
       hold margin (8.2 ps at FF into                                                                    the released database), and slack and flat
       ``u_replica0``), which a repair on the                                                            timing of the ECO's top
       changed nets alone would not see.
E7     Stopping a started batch protects no        moderate  The reason for the change states this       underflow, cases false_one and false_two
       lookup when only one retire is false. The             limit, and the interface specification
       count runs one low, the drain ends with               says what the block cannot undo
       the last lookup in flight, and that
       lookup's own retire is the one that
       underflows, after which the count is
       exact.
E8     The change alters the batch rules (a        moderate  Both models take the stop in every busy     ``make model`` (specification, section
       flipped batch can end without its replay,             state, the flip rule and a property that    Protocol model)
       an underflow drops queued batches), but               tells a dropped batch from a finished one,
       the proposal left the protocol models as              and were run before the patched RTL was
       they were.                                            tested
=====  ==========================================  ========  ==========================================  ===========================================

The second review found the rest of the replacement sound: the staging
buffers under the block (commits refused, committed buffers freed, the
loading buffer kept), the stops in the drain check, the broadcast, the drain
wait and the replay, bus order with readbacks and lane enables, an underflow
in the same cycle as a parity fault, a commit, a clearing write or a lane
enable, each reset alone, scan and the four-state check (no flip-flop is
added), equivalence with register names kept, the abstract, and the area and
timing of the new paths. The meetings and the resets are cases of the run
underflow_meet (specification, section Test cases).

Release 1.2 speed grade
-----------------------

The 1.2 GHz grade of release 1.1 was reviewed in the same way, against the
requirements and the plan for the grade, before its constraints and layout
settings were written. The review recomputed the slack each level loses at
833 ps (about 83 ps in the partition, 75 ps at the top and 93 ps flat), the
SRAM power at 1.2 GHz (4.8 and 8.4 mW) and the drop, and found them right.
Its findings and how the grade answers them follow. Runs are those of the
grade's record (``runs/speed_1200.rst``).

=====  ==========================================  ========  ==========================================  ===========================================
Row    Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ===========================================
G1     The top's four to eight hold buffers on     serious   No cell but the port buffer between a lane  ``make grade-checks``, check
       each lane input (105 to 250 ps at SS) sit             port and its partition pin: the top keeps   ``lane-inputs`` (0 cells on 208 inputs;
       ahead of the split into the input                     those nets and buffers untouched. The       fails on the release 1.0 top with 870),
       register and the spare entries' clock-gate            partition takes lane hold on its register   and the lane classes of flat timing at SS
       enables, and the enables carry that delay             branches, with the lane valid nets kept     and FF
       in the worst setup path (about -93 ps                 free of hold cells ahead of the split, and
       flat at 833 ps).                                      a lane input hold budget of -30 ps
G2     Useful skew has about 27 ps left at FF.     serious   No useful skew. The top's registers are     insertion and skew of flat timing at SS
       Advancing trunk bank 0 by 20 ps would                 balanced with the partitions at SS, 30 ps   and FF, flat hold of the update trunk
       turn the trunk's +8.2 ps hold margin into             after the partitions' view, which splits
       u_replica0 negative at FF.                            the two corners' difference
G3     The cells kept from Vt swaps were taken     moderate  The grade is built on LVT from synthesis    flat hold at FF in both modes after every
       from each level's hold margins alone,                 on, and the repair of each flow run         layout run, SRAM pins included
       while the flat worst hold is +12.9 ps into            chooses SLVT. No Vt swap ran on a routed
       an SRAM data input, whose typical-only arc            database, so no list of cells kept from
       does not speed up at FF.                              swaps was needed
G4     A tracker count loop patched as one net     moderate  No RTL change. The count loop closes by     R4's case in the review run of the locked
       delta would hide an underflow when a                  layout (flat setup +22 ps at SS)            bench at 833 ps
       stamp and a false retire of an empty
       epoch meet (finding R4).
G5     The SRAM figures at 833 ps rest on          moderate  Every slack through an SRAM is marked as    flat timing lists the SRAM paths with the
       typical views with a 10% derate, while the            an estimate, and SRAM paths are listed      view's derate and with 1.42 on the SRAM
       kit's cells slow 1.42 times from TT to SS.            again with the kit's factor                 arcs
G6     Activity, power, drop and throughput of a   serious   The locked bench runs at 833 ps with the    the grade's bench runs in sign-off, its
       bench run at 1000 ps are 1.0 GHz's, and               ring at 4 ns and the seed's offset, on a    power and drop, and the drop maps at 1.25
       the ring-to-core phases of 833 ps are                 100 fs time step, so that the half period   times peak
       never simulated.                                      of 416.5 ps is kept exactly
G7     Sizing and hold cells push the partition    serious   Hold is repaired with the kit's delay       floorplan check on the grade's routed
       past 54%: half a point is about 4% more               cells, which give about 1.7 times the       partition (54.08%)
       cell area.                                            delay per area of a buffer at FF, so the
                                                             LVT base fits the outline
G8     Both grades' cells are named ``nhu_top``    moderate  A hand-off set of its own whose manifest    the grade's hand-off check of the
       and ``nhu_replica`` with the same pins and            names the grade; the top reads the grade's  partition cell, seen to fail on the
       outline, so a merge with the 1.0 GHz                  partition views; the partition cell in the  1.0 GHz partition
       partition passes DRC and LVS.                         merged GDS is compared with the grade's
                                                             partition GDS
G9     The plan's table gave release 1.1 an LVT    minor     Table corrected                             none
       base; release 1.0 is mostly RVT.
=====  ==========================================  ========  ==========================================  ===========================================

A renaming of the grade's cells after synthesis was proposed for G8 and not
taken: the module names come from the locked RTL and a chip takes one grade,
so the checks of G8 catch a swap instead.

Release 1.3
-----------

Release 1.3 builds the grade's layouts again for margin and fewer hold
cells, and was reviewed in the same way before its flow was changed. The
review recomputed the offsets of release 1.2 (+19 and -23 ps), the share of
hold cells at the top (38%), the error of the SRAM derate in flat timing
(5% of about 218 ps, 11 ps), the area that fewer hold cells save and the
room left for insertion and skew, and found them right. Runs are those of
the release's record (``runs/recovery_1.3.rst``).

=====  ==========================================  ========  ==========================================  ===========================================
Row    Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ===========================================
H1     A repair margin counted inside the 10 ps    serious   One hold margin of 5 ps over sign-off's     sign-off hold of both grade levels and
       uncertainty ends at 0 ps of sign-off                  requirement (``HOLD_SLACK_MARGIN`` in the   flat hold at FF in both modes; the margin
       slack, below release 1.2's +5.2 and                   grade's flow settings), taken by every      stated once in each level's settings
       +9.4 ps, while a 10 ps margin on top of               stage that repairs, and no cell for margin
       it cost the flat lane outputs 23 ps (run              beyond it (the layout tool's padding of
       ``speed_1200_hold15``).                               ends that meet it is turned off)
H2     The clock alignment gives the two worst     serious   Each class has its own means: lane outputs  path class table of flat timing, before
       setup paths nothing: the flat lane                    lose the delay cells that one FF reference  and after, and the top's own sign-off
       outputs run from a partition register to              put on them, retire inputs gain from the
       a port, and the top's retire inputs are               per-corner reading of port delays, lane
       launched and captured against the top's               inputs and the trunk from the alignment
       own reference.
H3     Aligning at FF moves the top's registers    serious   Paths that the top captures from a port     flat hold at FF in both modes by class,
       later, so that paths it captures from a               or a partition are read in flat timing as   after the tree and at sign-off; hold cells
       port or a partition lose hold in flat                 well; their classes may grow, with the      by class
       timing (retire inputs to about -8 ps),                cause stated
       which the top's own repair never sees.
H4     The top's SLVT share rises as hold cells    moderate  Goal: below 10% of the block's cells and    the project's SLVT share check, with
       leave (9.76% of 13,451 cells with the                 no more SLVT cells at the top than          counts per level
       hold goal met), before any new clock                  release 1.2's 1,312. Added clock stages
       stage.                                                are LVT
H5     The top's hold cell goal of 3,600 did not   minor     Goal set at 4,000, with a table by class    hold cells by class (``make hold-cells``)
       match the plan's figures (6,136 - 2,516 =
       3,620).
=====  ==========================================  ========  ==========================================  ===========================================

The release met every goal in the working tree (run ``recovery_1.3``):
sign-off slack of +41.5 / +5.7 ps in the partition and +39.4 / +5.5 ps at the
top, flat timing at +37.8 / +6.2 ps, the top's registers 2.1 ps (SS) and
3.9 ps (FF) before the partitions' mean, 412 hold cells at the top and 36 on
the partition's scan hops. The retire inputs, which H3 expected to fall to
about -8 ps of flat hold, keep +8.7 ps. The run of release mode in a fresh
clone is still to be made.

Revision B
----------

Revision B of the 1.0 GHz block was reviewed in the same way, against the
requirements, the plan for the revision and the released records. To settle
B1, a netlist of one spare flop and its tie cells was put through the timer's
setup check with the kit's SS views. The review found the spare flop on
``core_clk`` clean in that check, utilization under 54% with fewer hold cells
and the spare groups, and revision B's limits equal to release 1.1's 1.0 GHz
limits. Its findings and how the revision answers them follow.

=====  ==========================================  ========  ==========================================  ===========================================
Row    Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ===========================================
B1     A spare flop whose clock pin is on a tie    serious   The spare flop's clock pin is on the        Bad input ``spare_flop_clock_tied`` of the
       cell is an unclocked register pin in the              level's core clock net before the tree,     spare check (one spare flop's clock on its
       timer's setup check, while one clocked                which then builds for it. D, SE and SI      tie net), and the constraint item of both
       from ``core_clk`` is clean and a tied                 stay tied, and the flop is free of          revision B sign-off runs
       clock gate is not flagged. Sign-off's                 dont_touch and on no chain. The clock gate  (``replica_rev_b_full`` and
       constraint check must be clean in every               keeps its clock tied. The spare check       ``top_rev_b_full``)
       mode and corner, so 15 to 25 such flops in            accepts only a clock tree driver on a
       the partition and 30 to 50 at the top                 spare flop's clock
       would fail both levels, and the early run
       in CI from the first placed database with
       spares.
B2     G1 is new at 1.0 GHz. The released 1.0 GHz  serious   Revision B has its own functional SDC at    Check ``lane-inputs`` on ``nhu_top_rev_b``
       top has 870 hold cells on its lane inputs,            both levels, at 1000 ps with the            (only the port buffer on the 208 lane
       and the partition's lane inputs at -min 0             per-corner port delays that the grade's     inputs), flat hold by class at FF in both
       sufficed only while those cells carried               repair reads and a lane input hold budget   modes with lane inputs at +5 ps or more,
       the hold. At 0 ps the partition puts about            of -18 ps, derived from revision B's top    and the partition's lane input hold cells
       18 ps less delay on its register branches             offset at FF and its shortest lane path.    as a class of ``make hold-cells``
       than at the grade's -18 ps, so flat lane              The released 1.0 GHz SDCs stay as they are
       input hold lands near -2 ps against +5 ps,
       and only a cell between port and pin could
       mend it.
B3     The 30 um reach would put about 12 groups   minor     The reach covers only cells that a change   The spare check's reach on the routed top,
       in the 5.5 um strip above the partitions              may touch. The band of the partitions and   and the top's groups in the listing Spare
       for the lane port buffers, which G1 allows            the strip above them take no group, and     groups of revision B
       no change to use. The top's rows outside              the lane port buffers are left out of the
       the staging buffers come to nearer 29,000             rule. The top has 51 groups
       um2 than the 40,000 um2 first counted, so
       nearer 50 groups are needed than 25 to 40.
B4     Budget figures were wrong when recomputed.  minor     Figures restated. The specification         The floorplan check's utilization of the
       150 um2 is 0.77 points of the 19,510 um2              derives them again from the groups as       routed revision B partition
       core, not 1.4, which was its share of the             built: 1.691 um2 a group, 18 groups (0.16
       area in use. A group with its tie cells is            points) in the partition and utilization
       14 cells and about 1.4 um2, so 20 groups              near 53.5%, and 51 groups at the top,
       take about 28 um2 (0.14 points), 2% to 3%             about 6.5% to 7.1% of its cells
       of the partition's cells and 3% to 5% of
       the top's. Utilization still lands near
       53.4%.
B5     The run time was low. The grade's two       minor     Budget of about two hours for the release   Wall time of the release run from a fresh
       configurations took ``make signoff`` from             run                                         clone: 108 minutes in run ``release_1.4``
       44.5 to 80.3 minutes, and revision B adds
       the same work and two equivalence gates,
       so the release run takes about two hours,
       not 110 minutes.
=====  ==========================================  ========  ==========================================  ===========================================

Results of run ``rev_b_1.4`` (record *Release 1.4: revision B of the 1.0
GHz block*):

- B1: the constraint items passed in both revision B sign-off runs and in the
  early run of the placed partition with spares, and the spare check fails on
  the bad input with one spare flop's clock tied
  (``tests/cases/spare_flop_clock_tied.tcl``).
- B2: the lane input check passes on ``nhu_top_rev_b`` (208 lane inputs, no
  cell beside the port buffers, 13.6 ps at FF on the shortest path). Flat
  hold is +6.8 ps at FF in both modes. The partition holds 119 lane input
  hold cells.
- B3: the spare check's worst reach on the routed top is 28.81 um, with the
  lane port buffers and the 76 repeaters on the scan hops between partitions
  left out. The top has 51 groups.
- B4: the floorplan check gives 53.29% for the routed partition.
- B5: the release run ``release_1.4`` from a fresh clone built and signed
  off all seven configurations and ran the project checks on every top in
  108 minutes on 15 cores. It started 99 minutes into its session, because
  the first release run, started in the session's first minute, was stopped
  by a command of this project and revision B's top changed before the run
  was made again (record *Release 1.4: revision B of the 1.0 GHz block*).
  Every other figure above is the same in the release run.

Revision B1
-----------

Revision B1 was reviewed in the same way, against the requirements, the plan
for the change and the released records of revision B. Its findings and how
the change answers them follow.

=====  ==========================================  ========  ==========================================  ===========================================
Row    Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ===========================================
C1     The clear was to join the select of the     serious   The clear enters each count register        The timing stage's slack through every
       count register's clamp, kept if that path             through its synchronous reset term, off     spare output; setup at SS in the sign-off
       had 40 ps. The select comes at the end of             the compare and the add. The count-only     of revision B1's top and in flat timing (at
       the ripple compare on the count loop's                reset gate takes the core reset gated by    least +30 ps); count_clear, case
       long path. A spare NAND2x1, which may not             that epoch's clear, and the shared          update_meet (a clear in the count update of
       be resized, costs 42 ps at SS into 4 fF,              underflow term is rebuilt from spares for   a stamp, a retire and an underflow)
       53 ps at 5.8 fF and about 145 ps when it              the count bits alone, so
       drives all sixteen selects, and an                    ``RETIRE_UNDERFLOW`` keeps the plain
       inverter adds 25 to 30 ps. At the 40 ps               reset. The count becomes zero, that
       threshold the slack ends near -5 ps. No               update's stamps and retires of the epoch
       existing gate has a free input for it                 are dropped, and its underflow is still
       without a new cell.                                   reported. A connection is kept only with
                                                             30 ps of setup after the spare's own delay
C2     Joining "the nearest scan chain" breaks     moderate  The two flops go into two different chains  The top's floorplan check (chain spread at
       the chain balance. The top's own share of             that held 223, chain 3 behind an existing   most one); scan shift through every chain
       the core chains is 224 in two and 223 in              hold buffer and chain 6 behind a spare      of both levels; shift hold at FF in flat
       six, and the floorplan check allows a                 buffer as delay. The floorplan and scan     timing and in the sign-off of revision B1's
       spread of one and fails any chain through             checks admit exactly the spare flops that   top
       a spare flop. Both flops beside the count             the mapping table names
       would join one chain (223 to 225), or one
       would join a chain of 224. A hop into a
       flop clocked more than about 30 ps later
       misses the +5 ps of shift hold at FF, and
       no delay cell may be added.
C3     The models' counts rule says that every     moderate  The counts rule gains a term for lost and   ``make model`` with both models: the
       count equals its stamps less its retires,             cleared reports, and a lost report          passing runs with a lost report and a
       so the legitimate clear after a lost                  followed by the clear runs as a passing     clear, and the must-fail copies with the
       report breaks it at the clear itself. With            case. The early clear is a must-fail copy   early clear; count_clear, case early_clear
       a clear made while a lookup of that epoch             whose expected counterexample is the
       is in flight, the replay writes the slot              ownership break, and the testbench shows
       under that lookup, so ownership fails                 that case's later ``RETIRE_UNDERFLOW``
       first and the checker stops before the
       lookup's retire could show
       ``RETIRE_UNDERFLOW``.
=====  ==========================================  ========  ==========================================  ===========================================

Results of run ``b1_1.5`` (record *Release 1.5: revision B1, an in-flight
count clear in the metal layers*):

- C1: every spare output keeps at least +209.9 ps of setup at SS and positive
  hold at FF in the timing stage, the top's sign-off setup is +89.7 ps
  (revision B: +90.1 ps) and flat setup at SS is +46.2 ps (revision B:
  +46.6 ps). The testbench case ``update_meet`` passes with a clear meeting a
  stamp, a retire and an underflow in one count update.
- C2: the floorplan check passes with the top's shares of chains 0 to 7 at
  224, 224, 223, 224, 223, 223, 224 and 223, and scan shift passes through
  every chain of both levels. The hop into ``spare_g12_flop`` keeps +16.9 ps
  of shift hold at FF behind ``spare_g12_buf`` (+3.9 ps without it), and flat
  shift hold is +6.8 ps.
- C3: ``make model`` passes all 19 runs in 13 min 9 s. ``protocol`` and
  ``pipeline`` pass with a lost report and the clear (6,185,874 and
  6,043,636 states), and ``protocol_clear_early`` and
  ``pipeline_clear_early`` stop at "write to a slot while a lookup of its
  epoch is in flight". The testbench case ``early_clear`` shows the later
  ``RETIRE_UNDERFLOW`` and release 1.1's block.

Four-bank derivative
--------------------

The plan of the four-bank derivative was reviewed in the same way, against the
requirements and the plan with its section on the derivative. The review
recomputed the macro area, the pin counts, the column height, the credits, the
macro power and drop, and the load that the released tests offer. Its findings
on the derivative's plan and how the derivative answers them follow. Runs
named in lower case are runs of the derivative's patched testbench, and run
random is made on revision B1's sources as well.

=====  ==========================================  ========  ==========================================  ===========================================
Row    Failing case                                Severity  Fix                                         Covered by
=====  ==========================================  ========  ==========================================  ===========================================
D1     A stage after the adjacency read moves the  serious   ``LANE_CREDITS`` = 6 with a stage after     workload (8.000 per cycle, latency 8),
       encapsulation win to cycle 5, so five                 the adjacency read, 5 with one after the    readback, batches; the credit derivation in
       credits give each lane five lookups in six            encapsulation read. No stage was needed     the specification, section Four-bank
       cycles (6.67 per cycle for the block), and            (D2), so the latency stays 8 and the        derivative
       the latency and the old-slot window grow.             credits 5
D2     A stage was due only below about -50 ps     moderate  Read paths judged at the trial placement    Placed read paths of run ``b4_trial3``;
       placed, while sign-off needs +30 ps, so               against +30 ps at SS with OCV and           setup at SS in the first sign-off
       -20 ps would add none and leave 50 ps to              uncertainty
       repair after the freeze.
D3     The throughput target had no workload.      moderate  A full-offer test, indexes and pointers     random (``+test=random``) on both products,
       Pointers in one bank collide at any bank              uniform over 512, the same seeds on both    its FIGURE line and the spread over seeds
       count, and the released conflicts test                products, the spread stated
       offers at most 5.0 per cycle and draws by
       bank.
D4     Slot selection at the lanes sends both      moderate  Slot selected beside each column, one word  Trial global route (runs ``b4_trial2``,
       slots' words north, 768 wires a channel,              per bank and table, 768 wires for the       ``b4_trial3``); the partition's routing and
       68% of its M3 and M5 tracks with the                  partition                                   DRC checks in sign-off
       update bus.
D5     An entry spans two macros with a SEC-DED    moderate  Every bank, slot and half read back with    readback over every bank, slot and half;
       code per half, so swapped halves or a lost            distinct patterns, wrapper faults among     sign-off's mutant check on the derivative's
       write enable give a mixed descriptor with             the mutants, tears left to hold at every    sources; hold at FF at every macro pin
       clean syndromes.                                      macro pin
D6     ``MACRO_DEPTH`` is also the staging depth   serious   ``STAGE_DEPTH`` = 256 in the reference      batches with a full buffer and one entry
       of the model and benches. At 128 the model            model, used by the testbench and the        more; the staging parity case at 256 words;
       sets ``LOAD_OVERRUN`` at entry 129 while              parity unit bench                           the parity unit bench
       the RTL takes 256, and the full-buffer
       cases shrink unseen.
D7     ``REVISION`` 0x0002 collides with a second  minor     Bits 15:8 the product, bits 7:0 the metal   registers on the derivative
       metal revision of the two-bank part.                  revision. The derivative reads 0x0100
D8     At 4 mW for each 128x64 a partition         serious   2 mW a macro, 4 mW at the busiest macro's   Access-rate listing of the peak workload;
       carries 96 mW of macros and the drop                  rate of one half. Rates listed from the     sign-off's drop check of both levels; the
       reaches about 3.3% VSS at 1.25 times peak,            peak workload, drop open above one half     drop maps
       for accesses that no cycle makes.
D9     A column of six with its gaps and south     moderate  Outline derived from the column and the     The partition's floorplan check
       strip is 144.72 um, not 129.6, leaving a              band. Encapsulation halves moved north.     (utilization, aspect, channels); placed
       north band of about 15 um against revision            Outline 122.472 by 163.08 um, its north     congestion in the trial record
       B's 26.8 um.                                          band 18.36 um
=====  ==========================================  ========  ==========================================  ===========================================

The review also corrected figures of the plan. A 128x64 has 138 signal pins,
so the derivative's partition has 3,312 macro signal pins and revision B's
1,624. The released partition's branch for four banks is on 256-word macros,
which would hold 1,024 entries. The partition's drop is compared at 1.25 times
peak on both sides (0.35% against 0.63%).

It found the rest sound: the macro area (8,427 to 8,668 um2) and utilization
near 55.5% on revision B's outline, the macro leakage of the views (1.03 to
3.09 mW per partition), the 218 ps access time, the +260.2 ps that release
1.4's SRAM read paths keep at the kit's factor of 1.42, a 138-pin edge within
19.9 um of the macro's 21.6 um, and the model's throughput ratio of 1.17.

D1, D2 and D9 were settled at the trial placement. Runs ``b4_trial1`` to
``b4_trial3`` kept both read paths far above +30 ps, so no register stage was
added, and ``b4_trial3`` put the encapsulation halves at the north of each
column (specification, section Four-bank derivative).

The full passes (runs ``b4_pass2`` and ``b4_pass3``) ran the rest. Random
traffic gives the derivative 16.2% over revision B1 with a spread over seeds
of 0.023 lookups per cycle at most (D3). Swapped halves and a lost ``u_high``
write enable each fail all 13 testbench runs (D5), and the batches run fails
with the model's staging depth at 128 (D6). The busiest 128x64 is enabled in
26.8% of the workload's window and in half of the cycles while its slot is
live (D8). The drop still missed its target in the second pass, for a cause
outside D8: sign-off adds each macro view's clock energy, 2.69 mW a macro at
every clock edge, to the limits' 2 mW. The clock gates below cure it, and run
``b4_pass3`` keeps 1.51% per rail at 1.25 times peak (record *Four-bank
derivative: first full pass and RTL freeze*).

Gated SRAM clocks
-----------------

The second pass showed the macros' clock energy as the cause of the drop
miss, and the derivative's wrappers gained a clock gate each before the
freeze (specification, section Four-bank derivative, Banks and memories).
That change to the plan's clock structure was reviewed in the same way,
against the requirements and the plan with the two wrappers, and its
findings were answered as follows.

=====  ========================================  ========  ========================================  ==========================================
Row    Failing case                              Severity  Fix                                       Covered by
=====  ========================================  ========  ========================================  ==========================================
G1     The kit's ICGx1 cannot drive macro clock  serious   The gate's clock pin is a register sink,  Sign-off's electrical and clock checks of
       pins: 153 ps and 314 ps of slew into one            and the tree builder buffers each gated   run ``b4_pass3``; the macros' clock
       macro at SS, and a pair's 50 fF is over             net, so each gate drives one buffer of    arrival in the run record
       its 46 fF limit.                                    0.7 to 2.4 fF
G2     The gate delay unbalances the macros      moderate  The tree builder balanced the gated       Macro clock arrival against the register
       from the registers, as skew and as more             macros with the registers in run          mean at SS and FF; hold cells by class
       hold cells at the macro inputs.                     ``b4_pass3`` (189.6 to 203.2 ps against
                                                           a mean of 193.5 ps at SS). Closure then
                                                           clocked them 25 ps at FF ahead of the
                                                           mean on purpose (below)
G3     A gate enable tied to 1 and a ``ce_in``   moderate  The testbench fails on a derivative       The workload run with the gate enable tied
       tied to 1 behind the gate pass every                macro clocked in a cycle without an       to 1 fails (seen once); ``ce_in`` tied to
       run, so an ungated macro reaches power              access. ``ce_in`` tied to 1 behind a      1 is listed, not tested
       unseen.                                             working gate is equivalent in function
G4     An unclocked macro holds its word, so a   minor     None in the RTL. The specification        Open: the late-capture case is killed only
       readback taken a cycle late is caught               states that read data is used only in     by readbacks under traffic
       only under traffic, not by quiet                    the cycle after its access
       readbacks.
G5     The plan says the macros join the         minor     The specification states the clock gate,  This section and the specification
       register tree, that every gate opens in             its missing reset term and the measured
       reset, and charges one fixed power a                power
       macro.
=====  ========================================  ========  ========================================  ==========================================

In closure the macros were clocked ahead of the registers on purpose
(specification, section Four-bank derivative, Clock tree). Balanced with the
registers, every write-data pin needed a delay cell, because the macro view
holds its inputs for 50 ps. The advance costs the macros' input setup and
the read paths' hold what it gives their write-data hold, and both kept more
than 100 ps at the layouts of the first pass. The gates' test enable, the
gates themselves and the function are unchanged, so rows G1, G3 and G4 stand
as they were.

Points found sound: every consumer takes read data in the cycle after the
access, so held data changes nothing at the ports; the enable comes from
registers and meets the gate's setup as it met the macro's; the gates are
closed in reset; every macro is clocked in shift as before; port skew is
unaffected; the gate is a cell in both netlists of the equivalence check;
and every test of the testbench passes on the gated sources.
