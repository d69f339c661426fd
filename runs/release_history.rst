Release history
===============

The 1.0 GHz block was first released as release 1.0. Release 1.1 added one
functional change as an ECO on its routed top, release 1.4 implemented that
function again from the sources as revision B, and release 1.5 changed
revision B in the metal and via layers alone as revision B1, which is the
1.0 GHz part from then on. Releases 1.2 and 1.3 added and rebuilt a 1.2 GHz
speed grade of release 1.1, and release 1.6 added a four-bank derivative of
revision B1 and timed power over the workload's full-offer window in every
configuration. Every release was built and signed off from a fresh clone.
In release 1.6, release 1.0's top missed its drop limit at the window by
0.001%. After release 1.6, every part's sources took the mends of three RTL
faults, and ``make signoff`` builds and signs off the mended levels of every
part, with release 1.1's and revision B1's tops as full layouts (record
*Mends of three RTL faults in every product*). Release 1.1's top and both
grade levels were then laid out again with their scan ports mended (record
*Scan port mends of release 1.1's top and the 1.2 GHz grade*). No release
has been made of them.

+---------+-------------------------------+--------------------------------+--------------------------------------+
| Release | Part                          | Levels                         | Runs and commits                     |
+=========+===============================+================================+======================================+
| 1.6     | Four-bank derivative of       | ``nhu_replica_b4``,            | ``release_1.6`` at a409aab, hand-off |
|         | revision B1; power at the     | ``nhu_top_b4``                 | in the same clone                    |
|         | full-offer window             |                                |                                      |
+---------+-------------------------------+--------------------------------+--------------------------------------+
| 1.5     | Revision B1 of the 1.0 GHz    | ``nhu_top_rev_b-count_clear``  | ``release_1.5`` at ec664a7, hand-off |
|         | block                         | on revision B's partition      | at 0ac8cd8                           |
+---------+-------------------------------+--------------------------------+--------------------------------------+
| 1.4     | Revision B of the 1.0 GHz     | ``nhu_replica_rev_b``,         | ``release_1.4`` at b7da297           |
|         | block                         | ``nhu_top_rev_b``              |                                      |
+---------+-------------------------------+--------------------------------+--------------------------------------+
| 1.3     | Clock balance and hold        | ``nhu_replica_1200``,          | ``release_1.3`` at 8f48773, hand-off |
|         | recovery of the 1.2 GHz grade | ``nhu_top_1200``               | at eb7c6cc                           |
+---------+-------------------------------+--------------------------------+--------------------------------------+
| 1.2     | 1.2 GHz grade of release 1.1  | ``nhu_replica_1200``,          | ``replica_1200_release_1.2`` and     |
|         |                               | ``nhu_top_1200``               | ``top_1200_release_1.2`` at 729d130  |
+---------+-------------------------------+--------------------------------+--------------------------------------+
| 1.1     | Updates stop on a retire      | ``nhu_top-underflow_block`` on | ``release_1.1`` at 8f89560           |
|         | underflow, an ECO on the top  | release 1.0's partition        |                                      |
+---------+-------------------------------+--------------------------------+--------------------------------------+
| 1.0     | The 1.0 GHz block             | ``nhu_replica``, ``nhu_top``   | ``replica_release_1.0`` and          |
|         |                               |                                | ``top_release_1.0`` at 3a869fe       |
+---------+-------------------------------+--------------------------------+--------------------------------------+

Slack is setup at SS and hold at FF throughout. The records *Release 1.6:
the four-bank derivative*, *Four-bank derivative: closure*, *Four-bank
derivative: first full pass and RTL freeze*, *Release 1.5:
revision B1, an in-flight count clear in the metal layers*, *Release 1.4:
revision B of the 1.0 GHz block*, *Release 1.3*, *Release 1.3: clock balance
and hold recovery of the 1.2 GHz grade*, *Release 1.2*, *1.2 GHz grade*,
*Timer correlation*, *Hand-off of the 1.2 GHz grade*, *ECO underflow_block
(release 1.1)*, *Release 1.1* and *Release 1.0* in this folder give the
details.

Release 1.6: the four-bank derivative
-------------------------------------

Release 1.6 (run ``release_1.6``, commit a409aab) added the four-bank
derivative (``nhu_replica_b4``, ``nhu_top_b4``): revision B1's function with
each table in four banks on 24 ``fakeram7_128x64`` macros a partition, the
SRAM clocks gated in each wrapper, ``REVISION`` 0x0100, and a die of 604 by
205.28 um. Under random traffic it takes 6.605 lookups per cycle against
revision B1's 5.685. Every configuration now times power over the
workload's full-offer window. The release run from a fresh clone gave
SIGNOFF PASS in release mode for nine of the ten configurations and passed
every project check, and ``make handoff`` built all five sets. Release 1.0's
top, kept as released, misses the top's 1.9% VSS drop at the window by
0.001% (1.901%) and is the one row of ``signoff/pending``. The eight earlier
routed DEF files are byte-equal to release 1.5's (record *Release 1.6: the
four-bank derivative*).

Release 1.5: revision B1
------------------------

Revision B1 is revision B's routed top with one functional change made in
the metal and via layers alone, from its spare cells. Software can clear the
in-flight count of the epoch that is not live, which recovers a lost retire
report without a core reset, and a ``REVISION`` register (0x0B) reads 0x0001
(interface specification, section In-flight count clear; specification,
section Revision B1). 36 spare cells of 7 groups are reconnected and 13 pins
moved. No cell is added, removed, moved or resized, and the partition is
revision B's. Revision B1 is the 1.0 GHz part from release 1.5 on, and its
configuration is ``nhu_top_rev_b-count_clear``. Revision B, release 1.1 and
the 1.2 GHz grade stay built and signed off.

In run ``release_1.5``, from a fresh clone of commit ec664a7 with an empty
build folder and an empty home folder, ``make signoff`` in the sign-off
command's release mode gave SIGNOFF PASS for all eight configurations
(``nhu_replica``, ``nhu_top``, ``nhu_top-underflow_block``,
``nhu_replica_1200``, ``nhu_top_1200``, ``nhu_replica_rev_b``,
``nhu_top_rev_b``, ``nhu_top_rev_b-count_clear``), and the project's checks
passed on every top. ``make handoff`` then built all four hand-off sets in
the same clone at commit 0ac8cd8, revision B1's after one restart (record
*Release 1.5: revision B1, an in-flight count clear in the metal layers*).
``signoff/pending`` was empty for the run.

Revision B1 against revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the release run ``release_1.5`` (commit ec664a7),
whose project checks include ``make rev-b1-checks``. The timer correlation
comes from the working tree's run ``b1_1.5`` (commit 53fd6df) on the same
DEF file (sha256 7893ab264b1d), and the masks from ``make handoff`` in the
release clone at commit 0ac8cd8.

+------------------------------------+--------------------------------------+--------------------------------------+
| Figure                             | Revision B (``release_1.4``, commit  | Revision B1 (``release_1.5``, commit |
|                                    | b7da297)                             | ec664a7)                             |
+====================================+======================================+======================================+
| Top sign-off, func / shift         | +90.1 / +8.0, +735.8 / +8.0 ps       | +89.7 / +8.0, +735.6 / +8.0 ps       |
+------------------------------------+--------------------------------------+--------------------------------------+
| Flat timing, func / shift          | +46.6 / +6.8, +730.1 / +6.8 ps       | +46.2 / +6.8, +729.6 / +6.8 ps       |
+------------------------------------+--------------------------------------+--------------------------------------+
| Top registers and worst tap        | +0.5 / -4.4 ps at SS / FF; worst tap | +0.8 / -4.3 ps; worst tap -9.6 ps at |
| against the partitions' mean       | -9.5 ps at FF                        | FF                                   |
| (flat)                             |                                      |                                      |
+------------------------------------+--------------------------------------+--------------------------------------+
| Insertion / skew, SS and FF (flat) | 473 / 55, 337 / 41 ps                | 473 / 55, 337 / 41 ps                |
+------------------------------------+--------------------------------------+--------------------------------------+
| Cells added, removed, moved,       | full implementation                  | 0, 0, 0, 0; 75 of at most 85         |
| resized; nets rerouted             |                                      |                                      |
+------------------------------------+--------------------------------------+--------------------------------------+
| Spare cells used at the top        | none                                 | 36 of 714, in 7 of 51 groups         |
+------------------------------------+--------------------------------------+--------------------------------------+
| Masks that differ from revision B  | none, the base                       | V1 to V6 and M2 to M7; every base    |
|                                    |                                      | layer equal                          |
+------------------------------------+--------------------------------------+--------------------------------------+
| Top chain shares, chains 0 to 7    | 224, 224, then 223                   | 224 in four chains, 223 in four      |
+------------------------------------+--------------------------------------+--------------------------------------+
| Power (block), leakage at SS       | 302.74 mW, 0.3228 mW                 | 302.74 mW, 0.3228 mW                 |
| (top's own)                        |                                      |                                      |
+------------------------------------+--------------------------------------+--------------------------------------+
| Drop at 1.25 times peak, whole     | 1.77% VDD, 1.93% VSS                 | 1.77% VDD, 1.93% VSS                 |
| block                              |                                      |                                      |
+------------------------------------+--------------------------------------+--------------------------------------+
| Timer correlation, judged paths    | within 1.9 ps                        | within 1.9 ps                        |
+------------------------------------+--------------------------------------+--------------------------------------+
| Sign-off                           | PASS in release mode                 | PASS in release mode                 |
+------------------------------------+--------------------------------------+--------------------------------------+

Targets and results at release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from the runs named in the column heads. Run ``release_1.1``
was built from commit 8f89560. Run ``release_1.3`` (commit 8f48773) built
every level from a fresh clone in release mode, gave the grade's column, and
met every figure of the 1.0 GHz column again. Run ``release_1.4`` (commit
b7da297) gave revision B's column and met every figure of the other two
again, and run ``release_1.5`` (commit ec664a7) gave revision B1's column
and built and signed off the other three again.

+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Target            | Limit                    | 1.0 GHz (release 1.1)        | 1.2 GHz grade              | Revision B                 | Revision B1                   |
|                   |                          |                              | (``release_1.3``)          | (``release_1.4``)          | (``release_1.5``, commit      |
|                   |                          |                              |                            |                            | ec664a7)                      |
+===================+==========================+==============================+============================+============================+===============================+
| Core clock        | 1.0 GHz, and 833 ps for  | partition +83.6 / +2.8 ps,   | partition +41.5 / +5.7 ps, | partition +46.4 / +5.7 ps, | partition as revision B,      |
|                   | the grade, at SS, 5%     | ECO's top +91.7 / +8.5 ps,   | top +39.4 / +5.5 ps, flat  | top +90.1 / +8.0 ps, flat  | top +89.7 / +8.0 ps, flat     |
|                   | OCV, 30 ps setup and 10  | flat +74.5 / +12.9 ps        | +37.8 / +6.2 ps            | +46.6 / +6.8 ps            | +46.2 / +6.8 ps               |
|                   | ps hold uncertainty      |                              |                            |                            |                               |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Ring clock        | 250 MHz, asynchronous    | crossings listed and         | crossings listed and       | crossings listed and       | crossings listed and          |
|                   |                          | passed; flat met             | passed; flat met           | passed; flat met           | passed; flat met              |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Throughput        | 8 lookups per cycle for  | 8.000                        | 8.000 at 833 ps (9.6 G     | 8.000                      | 8.000                         |
|                   | the block                |                              | lookups a second)          |                            |                               |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Latency           | at most 12 cycles        | 8                            | 8                          | 8                          | 8                             |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Clock insertion   | 600 ps and 100 ps, at SS | 451 / 51 ps SS, 326 / 73     | 436 / 54 ps SS, 311 / 40   | 473 / 55 ps SS, 337 / 41   | 473 / 55 ps SS, 337 / 41      |
| and skew          | and FF                   | ps FF (flat)                 | ps FF (flat)               | ps FF (flat); the top's    | ps FF (flat); the top's       |
|                   |                          |                              |                            | registers within 4.4 ps    | registers within 4.3 ps       |
|                   |                          |                              |                            | and each tap within 9.5 ps | and each tap within 9.6 ps    |
|                   |                          |                              |                            | of the partitions          | of the partitions             |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| SLVT share        | at most 25% of cells     | 1.78% partition, 4.27%       | 2.43% partition, 12.02%    | 1.73% partition, 1.58%     | as revision B: 1.73%          |
|                   |                          | top, 2.34% block             | top, 4.20% block (LVT      | top, 1.70% block           | partition, 1.58% top,         |
|                   |                          |                              | base)                      |                            | 1.70% block                   |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Outline           | at most 19,510 um2       | 19,509.79 and 121,706 um2    | the same outline           | the same outline           | the same outline              |
|                   | (partition) and 121,706  |                              |                            |                            |                               |
|                   | um2 (top), locked goals  |                              |                            |                            |                               |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Partition         | 54%, about 1.3 times     | 54.0% routed, 122.472 by     | 53.03% routed, same        | 53.29% routed, spares      | revision B's partition        |
| utilization and   | taller than wide         | 159.3 um (1.30)              | outline                    | included, same outline     |                               |
| shape             |                          |                              |                            |                            |                               |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Channels          | at most 12 um            | 11.88 um                     | 11.88 um                   | 11.88 um                   | 11.88 um                      |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Pins              | lanes north, retire      | held by both floorplan       | release 1.0's pins exactly | release 1.0's pins exactly | revision B's pins,            |
|                   | south, ring west         | checks; abstract equals      | in both abstracts; no cell | in both abstracts; no cell | unchanged                     |
|                   |                          | release 1.0's                | but the port buffer on the | but the port buffer on the |                               |
|                   |                          |                              | 208 lane inputs            | 208 lane inputs            |                               |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Layers            | partition M6, top M7, M8 | held by sign-off's routing   | held by sign-off's routing | held by sign-off's routing | held by sign-off's routing    |
|                   | and M9 power             | check                        | check                      | check                      | check                         |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Static IR drop    | 3% per rail at 1.25      | top 1.29%, partition 0.26%   | top 1.54%, partition 0.31% | top 1.45%, partition 0.32% | as revision B: whole 1.77%    |
|                   | times peak (1.9% top,    | at peak; whole 1.77% VDD,    | at peak; whole 2.21% VDD,  | VDD at 1.25 times peak;    | VDD, 1.93% VSS at 1.25        |
|                   | 0.5% partition at peak)  | 1.93% VSS at 1.25 times      | 2.31% VSS at 1.25 times    | whole 1.77% VDD, 1.93% VSS | times peak                    |
|                   |                          | peak                         | peak                       | at 1.25 times peak         |                               |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Power (workload)  | none                     | 303.5 mW block, 70.2 mW      | 362.2 mW block, 83.9 mW    | 302.7 mW block, 70.1 mW    | 302.7 mW block, 70.1 mW       |
|                   |                          | partition                    | partition                  | partition                  | partition                     |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| DRC               | no error                 | 0 at every level, on         | 0 at both levels, on       | 0 at both levels, on       | 0 at both levels, on          |
|                   |                          | sign-off's sampled windows   | sampled windows            | sampled windows            | sampled windows               |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Mutants and       | 26 of 30 and 14 of 20    | partition 30 and 19, ECO     | the same, at 833 ps        | partition 30 and 19, top   | top 29 and 20 on the          |
| coverage          |                          | top 29 and 20; 99.5%         |                            | 29 and 20; 99.5% lines,    | patched sources; 99.5%        |
|                   |                          | lines, 99.3% branches        |                            | 99.3% branches             | lines, 99.3% branches         |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Timing exceptions | each with its reason     | 2 in the partition, 21 in    | the same exceptions,       | the same exceptions as the | the same exceptions as        |
|                   |                          | the top over 5,338           | bounds at 833 ps           | 1.0 GHz levels             | revision B                    |
|                   |                          | endpoints                    |                            |                            |                               |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Cells             | about 20,000 per         | 9,175 and 6,217 logic        | 9,335 and 6,006 logic      | 9,184 and 6,215 logic      | revision B's cells, none      |
|                   | partition, 15,000 at the | cells synthesized; 13,006    | cells synthesized; 11,400  | cells synthesized; 11,697  | added                         |
|                   | top                      | and 15,117 routed            | and 10,287 routed          | and 11,280 routed, spares  |                               |
|                   |                          |                              |                            | included                   |                               |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| SRAMs             | 34                       | 34 (``BANKS`` = 2)           | 34                         | 34                         | 34                            |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| ECO               | its own ceilings,        | 348 cells added, 182         | not an ECO: a full         | not an ECO: a full         | metal only: 0 cells added,    |
|                   | nothing moved            | removed, 0 moved or          | implementation             | implementation, with 18    | removed, moved or resized,    |
|                   |                          | resized, 766 nets rerouted   |                            | and 51 spare groups for    | 75 nets rerouted of at        |
|                   |                          | of at most 800               |                            | the next change            | most 85, base layers kept     |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+
| Sign-off          | SIGNOFF PASS at every    | PASS for ``nhu_replica``,    | PASS for                   | PASS for                   | PASS for                      |
|                   | level                    | ``nhu_top`` and              | ``nhu_replica_1200`` and   | ``nhu_replica_rev_b`` and  | ``nhu_top_rev_b-count_clear`` |
|                   |                          | ``nhu_top-underflow_block``, | ``nhu_top_1200``, release  | ``nhu_top_rev_b``, release | (with                         |
|                   |                          | release mode                 | mode                       | mode                       | ``nhu_replica_rev_b``),       |
|                   |                          |                              |                            |                            | release mode                  |
+-------------------+--------------------------+------------------------------+----------------------------+----------------------------+-------------------------------+

Three kinds of figure meet their limits as estimates only: timing through
the SRAMs, whose views are typical only, power and drop, which take the SRAMs
at the specification's fixed power, and DRC, which sign-off runs on sampled
windows. At the grade's release 1.2 layouts (run ``speed_1200``), SRAM paths
kept their margin also with the kit's TT-to-SS factor of 1.42 on the SRAM
arcs. That listing was not made again on release 1.3's layouts. The cell
counts stay well below the plan's estimates, and no logic was added to reach
them.

Hand-off sets
~~~~~~~~~~~~~

``make signoff`` followed by ``make handoff`` builds one hand-off set for
each part: release 1.1 in ``build/handoff``, the 1.2 GHz grade in
``build/handoff_1200``, revision B in ``build/handoff_rev_b`` and revision
B1 in ``build/handoff_rev_b1``, each with folders ``nhu_top`` and
``nhu_replica``. A set holds GDS (the top with its partition merged, and the
partition alone), LEF abstracts, Liberty at SS, TT and FF, the routed
netlists, the SPEF that each level's sign-off run extracted and timed (the
Liberty views are written from it), self-contained SDC by mode and corner,
the drop maps of both rails at 1.25 times peak with their tile figures, and
a manifest that names the grade and gives the commit and a checksum of every
file. Revision B1's manifest also lists the masks that the change needs, the
layers whose shapes differ from revision B's GDS (V1 to V6 and M2 to M7), and
its hand-off fails if any other layer differs.

Each view is read back before the manifest is written, and each top's
abstract is checked against its own and release 1.0's routed database. The
partition cell inside each merged GDS is compared with the set's own
partition GDS, because the cells of every part are named ``nhu_top`` and
``nhu_replica``. The integration notes describe the sets and what differs
between the parts (nothing at the pins).

Open at release 1.5
~~~~~~~~~~~~~~~~~~~

These stayed open across the parts, each written down in the records with
its figure:

- At the grade's top, 268 hold cells on the staging SRAMs' write data keep
  35 to 44 ps of hold at sign-off, well beyond the 5 ps margin, because they
  were placed at the clock tree stage while the ring interface's clock gate
  stood 16 ps from its target.
- The grade top's two small clock taps run 10 to 12 ps before the partitions
  at FF, although their mean is within 4 ps.
- The grade's numeric hand-off SDC at FF reads ``scan_out[0]`` at -0.5 ps of
  hold, against +5.5 ps at sign-off, because numbers carry no common clock
  path credit.
- The 1.0 GHz levels of release 1.1 keep thin hold margins (+2.8 ps in the
  partition, +8.5 ps at the ECO's top) with 2,326 and 4,918 hold cells, and
  are mostly RVT although the plan names LVT as the base.
- The SRAM views are typical only, DRC runs on sampled windows, the kit has
  no antenna rules, and the cell counts stay below the plan's estimates.

Revision B1 left open, each written in record *Release 1.5: revision B1, an
in-flight count clear in the metal layers*:

- The release run started 75 minutes into its session, not in the first
  half hour, because B1's sources, layout stages and checks were written in
  that session and the run was started once they had passed in the working
  tree.
- The testbench's drain check case pauses traffic for a moment, because a
  drain check can stall on a lost report only after an underflow has stopped
  the batch before it. The core reset case shows the zero counts and the
  recovery after it, but cannot tell a clear on its way from the reset's own
  clear.
- The protocol models let a lost report meet no core reset, parity error or
  underflow, and offer no write to the live epoch's ``INFLIGHT`` register.
  The testbench runs both.
- ``clk_core_tap_2`` runs 9.6 ps before the partitions at FF, as in revision
  B, within the 10 ps target.
- Sign-off's mutant check on the patched sources keeps the staging unit's
  known survivor, whose state the unit proofs show unreachable (record
  *Mutant survivors and the tests that answer them*).
- ``make handoff`` in the release clone stopped once in revision B1's set.
  The clone had been brought to the hand-off commit after the run, which
  rewrote the committed drop maps (byte for byte the run's) with dates newer
  than their summary, and the drop check compares those dates. With the
  run's own files back, ``make handoff-rev-b1`` passed.
- The hand-off's mask check took 183 s against its time-out of 600 s.

Release 1.4: revision B
-----------------------

Release 1.4 (run ``release_1.4``, commit b7da297) added revision B: release
1.1's function implemented again from the sources on release 1.0's outline,
pins and grid, with the grade's clock structure and hold repair at 1.0 ns
and spare groups in both levels for changes in the metal and via layers
alone (specification, section Revision B). Its levels are
``nhu_replica_rev_b`` and ``nhu_top_rev_b``.

Revision B against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the release run ``release_1.4`` (commit b7da297), in
which ``make signoff`` ran in release mode from a fresh clone with
``make rev-b-checks`` among its project checks. The timer correlation and
the hand-off check come from the same layouts (record *Release 1.4: revision
B of the 1.0 GHz block*).

+--------------------------------+-----------------------------------------+------------------------------------------+
| Figure                         | Release 1.1 (``release_1.1``, commit    | Revision B (``release_1.4``, commit      |
|                                | 8f89560)                                | b7da297)                                 |
+================================+=========================================+==========================================+
| Partition / top / flat slack   | +83.6 / +2.8, +91.7 / +8.5, +74.5 /     | +46.4 / +5.7, +90.1 / +8.0, +46.6 / +6.8 |
|                                | +12.9 ps                                | ps                                       |
+--------------------------------+-----------------------------------------+------------------------------------------+
| Top registers and worst tap    | not measured                            | +0.5 / -4.4 ps at SS / FF; worst tap     |
| against the partitions' mean   |                                         | -9.5 ps at FF                            |
| (flat)                         |                                         |                                          |
+--------------------------------+-----------------------------------------+------------------------------------------+
| Insertion / skew, SS and FF    | 451 / 51, 326 / 73 ps                   | 473 / 55, 337 / 41 ps                    |
| (flat)                         |                                         |                                          |
+--------------------------------+-----------------------------------------+------------------------------------------+
| Hold cells, partition / top    | 2,326 / 4,918                           | 412 / 163                                |
+--------------------------------+-----------------------------------------+------------------------------------------+
| Spare groups, partition / top  | none                                    | 18 groups, 252 cells (2.15%) / 51        |
|                                |                                         | groups, 714 cells (6.33%), worst reach   |
|                                |                                         | 28.1 / 28.8 um                           |
+--------------------------------+-----------------------------------------+------------------------------------------+
| SLVT, partition / top / block  | 1.78% / 4.27% / 2.34%                   | 1.73% / 1.58% / 1.70%                    |
+--------------------------------+-----------------------------------------+------------------------------------------+
| Partition utilization          | 54.0%                                   | 53.29%                                   |
+--------------------------------+-----------------------------------------+------------------------------------------+
| Power (block), leakage at SS   | 303.5 mW, 1.106 / 0.353 mW              | 302.7 mW, 1.097 / 0.323 mW               |
| (partition / top)              |                                         |                                          |
+--------------------------------+-----------------------------------------+------------------------------------------+
| Drop at 1.25 times peak, whole | 1.77% VDD, 1.93% VSS                    | 1.77% VDD, 1.93% VSS                     |
| block                          |                                         |                                          |
+--------------------------------+-----------------------------------------+------------------------------------------+
| Lane inputs                    | 870 hold cells at the top               | no cell but the port buffer on all 208   |
+--------------------------------+-----------------------------------------+------------------------------------------+
| Equivalence in the flow        | partition after placement               | both levels after the scan order and     |
|                                |                                         | after the last repair                    |
+--------------------------------+-----------------------------------------+------------------------------------------+
| Top's SS Liberty view against  | within 5.8 ps (hand-off of release 1.3, | within 8.2 ps (run ``release_1.4``,      |
| flat timing, port paths        | commit eb7c6cc, and again in run        | commit b7da297)                          |
|                                | ``release_1.4``)                        |                                          |
+--------------------------------+-----------------------------------------+------------------------------------------+
| Sign-off                       | PASS in release mode                    | PASS in release mode                     |
+--------------------------------+-----------------------------------------+------------------------------------------+

The released levels did not move. The release run rebuilt every level with
the scripts that revision B shares, and the routed DEF files of releases
1.0, 1.1 and 1.3 (five in all) were byte for byte those of release 1.3.
Revision B's partition was byte for byte that of the working tree's run
``rev_b_1.4``.

Open items of revision B
~~~~~~~~~~~~~~~~~~~~~~~~

Each is written in record *Release 1.4: revision B of the 1.0 GHz block*
with its cause:

- Three hold cell classes keep more than 15 ps beyond the 5 ps margin at
  sign-off: the partition's update trunk (260 cells at a median 20.9 ps
  beyond it), the SRAM pins of the partition (16 cells at 36.2 ps) and those
  of the top (108 cells at 16.8 ps). The repairs before routing placed them
  on estimated parasitics, and one attempt to trim them on the routed
  database (run ``rev_b_trim``) did not close.
- The top's spare share is 6.33% against the 3% to 5% first expected, which
  the 30 um reach needs.
- The release run started 99 minutes into its session, not in the first
  half hour. The first one, started in time, was stopped by a mistake of
  this project, and the top's drivers of two partition scan inputs changed
  after it.
- At the kit's TT-to-SS factor of 1.42 on the SRAM arcs, revision B's SRAM
  paths keep +260.2 ps of setup from the SRAMs and +173.2 ps into them
  (``make rev-b-checks`` of run ``release_1.4``).
- The partition's ``scan_in[0]`` and ``scan_in[1]`` carry long unbuffered
  wires to a far delay cell, so its view lumps 16 to 18 fF at those pins.
  The top drives them with BUFx6f, and a direct user of the partition must
  drive them as strongly (integration notes).
- The release 1.1 function cannot undo the harm of a single false retire,
  which is done before the underflow is seen (interface specification,
  section Retire underflow block).

Release 1.3: clock balance and hold recovery
--------------------------------------------

Release 1.3 (sign-off run from commit 8f48773, hand-off sets from commit
eb7c6cc) built the 1.2 GHz grade's layouts again for margin and fewer hold
cells. The top's core registers take their clock from taps on the
partitions' trunk, every repair keeps one hold margin of 5 ps and reads port
delays per corner, and the scan chains are ordered again after the clock
tree (record *Release 1.3: clock balance and hold recovery of the 1.2 GHz
grade*). Each hand-off set ships, for each level, the parasitics that its
sign-off run extracted and timed, with Liberty views written from them.

The table compares release 1.3 with release 1.2 at the grade. Run
``release_1.3`` (commit 8f48773) gave the same layouts and figures as the
working tree's run ``recovery_1.3``, whose routed DEF files are byte for
byte the release run's.

+--------------------------------+-----------------------------------------+---------------------------------------------+
| Figure                         | Release 1.2 (``speed_1200``, commit     | Release 1.3 (``release_1.3``, commit        |
|                                | 729d130)                                | 8f48773)                                    |
+================================+=========================================+=============================================+
| Partition / top / flat slack   | +14.8 / +9.4, +2.9 / +5.2, +1.5 / +11.1 | +41.5 / +5.7, +39.4 / +5.5, +37.8 / +6.2 ps |
|                                | ps                                      |                                             |
+--------------------------------+-----------------------------------------+---------------------------------------------+
| Top registers against the      | +20.3 / -17.4 ps                        | -2.1 / -3.9 ps                              |
| partitions' mean (flat, SS /   |                                         |                                             |
| FF)                            |                                         |                                             |
+--------------------------------+-----------------------------------------+---------------------------------------------+
| Insertion / skew, SS and FF    | 465 / 60, 319 / 61 ps                   | 436 / 54, 311 / 40 ps                       |
| (flat)                         |                                         |                                             |
+--------------------------------+-----------------------------------------+---------------------------------------------+
| Hold cells, partition / top    | 3,384 / 6,152                           | 354 / 412                                   |
+--------------------------------+-----------------------------------------+---------------------------------------------+
| SLVT, block and top cells      | 3.57%, 1,312                            | 4.20%, 1,237                                |
+--------------------------------+-----------------------------------------+---------------------------------------------+
| Partition utilization          | 54.08%                                  | 53.03%                                      |
+--------------------------------+-----------------------------------------+---------------------------------------------+
| Power at 833 ps (block)        | 363.0 mW                                | 362.2 mW                                    |
+--------------------------------+-----------------------------------------+---------------------------------------------+
| Drop at 1.25 times peak, whole | 2.12% VDD, 2.31% VSS                    | 2.21% VDD, 2.31% VSS                        |
| block                          |                                         |                                             |
+--------------------------------+-----------------------------------------+---------------------------------------------+
| Timer correlation, judged      | within 3.0 ps                           | within 0.3 ps (``timer_correlation_1.3``,   |
| paths                          | (``timer_correlation_1200``, commit     | commit cf7e72e, on databases byte-equal to  |
|                                | 0d14a9a)                                | the release run's)                          |
+--------------------------------+-----------------------------------------+---------------------------------------------+
| Hand-off SPEF                  | the layout flow's own                   | sign-off's, tied by the DEF's checksum      |
|                                |                                         | (``release_1.3``, hand-off at commit        |
|                                |                                         | eb7c6cc: the flow's had a median 11% more   |
|                                |                                         | capacitance a net)                          |
+--------------------------------+-----------------------------------------+---------------------------------------------+

Release 1.2: the 1.2 GHz grade
------------------------------

Release 1.2 (commit 729d130) added the 1.2 GHz grade of release 1.1: the
same sources, outline, pins and grid, implemented again with ``core_clk`` at
833 ps as the levels ``nhu_replica_1200`` and ``nhu_top_1200``, whose cells
keep the names ``nhu_replica`` and ``nhu_top`` (specification, section
1.2 GHz grade). The grade is LVT-based and repairs hold with the kit's delay
cells. It keeps every hold cell off the lane ports and ends with a repair on
the routed database timed as sign-off times it, and both its abstracts have
release 1.0's pins and outline. Its figures are in the release 1.2 column of
the table of release 1.3.

Release 1.1: updates stop on a retire underflow
-----------------------------------------------

Release 1.1 (commit 8f89560) is release 1.0 with one functional change made
as an ECO on its routed top. While ``ERROR.RETIRE_UNDERFLOW`` is set,
commits are refused, queued batches are discarded, a batch in progress stops
and ``STATUS.TABLES_LOADED`` is cleared (interface specification, section
Retire underflow block). The change lives in ``eco/underflow_block/`` as
patches that ``make`` applies to a copy, and in the ECO stages of
``flow/eco/``, and the 1.0 GHz levels of release 1.0 are still built and
signed off by ``make signoff``. Its figures are in the 1.0 GHz column of the
table of release 1.5.

Release 1.0
-----------

Release 1.0 (commit 3a869fe) is the first release of the 1.0 GHz block, with
the levels ``nhu_replica`` and ``nhu_top``. Its outline has not changed
since: partition 122.472 by 159.3 um, die 604 by 201.5 um (121,706 um2). In
runs ``replica_release_1.0`` and ``top_release_1.0``, from a fresh clone of
commit 3a869fe, both levels gave SIGNOFF PASS with the outline goal
(19,509.79 of 19,510 um2 in the partition), at +83.6 / +2.8 ps in the
partition and +91.8 / +8.2 ps at the top. Flat timing gave +73.9 ps of setup
at SS and +12.9 ps of hold at FF, and ``make handoff`` passed in 40 s. The
layouts and figures were those of RTL freeze, whose routed top is pictured
below (commit 943e7c3).

.. image:: nhu_top.png
   :alt: Routed top of release 1.0: the west column with the staging buffers, four partitions along the north edge, the update trunk in the south band
