Scan port mends of release 1.1's top and the 1.2 GHz grade
=========================================================

Run ``mend_1.7`` (commit fdaf250) left two results that release 1.6 had met:
release 1.1's top failed the project's flat timing check on hold, and the
grade's hand-off set failed its port timing check. This record covers the
causes, the mends and run ``ports_1.8``, which laid out release 1.1's top and
both levels of the grade again and signed them off. The other seven
configurations are unchanged from run ``mend_1.7``. Slack is in ps, setup at
SS and hold at FF.

Release 1.1's top: hold at a core scan output in flat timing
------------------------------------------------------------

Seen in run ``mend_1.7``: ``eco-checks`` failed flat timing with hold at
-2.6 ps at FF in both modes, from
``u_ring_interface.u_core_side.held_response_data[27]`` to ``scan_out[0]``;
the top's own sign-off kept +16.2 ps.

Cause, read from that path. An output's delay counts from the register
nearest the mean clock arrival. In the top's own timing that mean is the top
registers'. In flat timing it is every register's, which the 11,376
partition registers set: at FF the partitions' mean was 282.0 ps and the
top's 251.0 ps, and the reference register's late arrival 297.8 ps.
Release 1.0's top flow, which release 1.1's top runs, puts two fixed BUFx2 at
each core scan output for that difference. The chain that ends at
``scan_out[0]`` ends behind the ring interface's response clock gate, whose
register was clocked at 215.4 ps, 36 ps before the top's mean, and the two
buffers did not cover it.

Mend. A stage on the routed database (``flow/nhu_top/scan_out_eco.tcl``,
set for release 1.1's top in ``mend/mend.mk``) reads each core scan output's
hold from flat timing of both levels at FF in both modes, with the routed
top's own extraction and release 1.0's final partition netlist and
parasitics, and puts BUFx2 (RVT, as the flow's fixed ones) ahead of each
output that keeps less than 5.5 ps. Each buffer's delay is read from the
top's own timing, where these paths run through the top alone. Release 1.0's
top keeps +15.6 ps in flat timing and its flow is unchanged.

::

  scan_out flat: scan_out[0] hold -14.84 ps from u_ring_interface.u_core_side.held_response_data[27]$_SDFF_PP0_/QN
  scan_out flat: scan_out[7] hold 4.18 ps from u_ring_interface.u_core_side.request_data[17]$_SDFF_PP0_/QN
  scan_out eco: scan_out[0] flat hold -14.8 ps, 2 buffers, 22.3 ps added, 7.4 ps expected
  scan_out eco: scan_out[7] flat hold 4.2 ps, 1 buffers, 11.5 ps added, 15.7 ps expected
  scan_out eco: 3 buffers at the core scan outputs

The stage reads every core scan output 10.5 to 12.4 ps lower than the
project's check, which reads the flow's final SPEF of the top: the stage's
own timing script, run on the final layout with each of the two SPEF files,
gave ``scan_out[0]`` +19.9 ps with the flow's and +7.5 ps with the stage's
extraction (``scripts/extract_spef.tcl``, which gives the cuts the
platform's resistance). The stage is therefore the stricter of the two.

Result: flat timing of release 1.1's top passes, hold +16.7 ps at FF in both
modes (worst path elsewhere), setup +53.7 ps at SS.

The grade: port timing at ``scan_in[1]`` and hold at ``scan_out[0]``
---------------------------------------------------------------------

Seen in run ``mend_1.7``: ``make handoff-1200`` failed its port timing check.
The grade top's Liberty view timed ``scan_in[1]`` at 60.9 ps of setup and
156.9 ps of hold at SS, where flat timing read 75.4 and 144.4 ps, beyond the
check's 10 ps.

Cause: the grade's partition had no buffer at its scan inputs, so its view
put the whole wire to the chain's head, 15 to 18 fF, on the pin, and the
top's view read the top's driver as driving all of it there.

Mend: the grade's partition buffers each scan input at its pin
(``flow/nhu_replica/scan_in_buffers_grade.tcl``, a BUFx4f in LVT, since the
grade's flow holds LVT and SLVT cells only), as the derivative's partition
does with an RVT buffer. Its view now gives ``scan_in[0]`` 1.14 fF and
``scan_in[1]`` 1.14 fF.

The grade's top was laid out again on the new partition, and flat timing
then failed hold at FF by 11.8 ps, from ``u_sequencer.readback_data[72]`` to
``scan_out[0]``: that register, behind the sequencer's readback clock gate,
was clocked at 228.9 ps against the top's mean of 268.1 ps, and the grade's
repair times outputs from the top's own registers, as release 1.1's does. In
run ``mend_1.7`` the same output had kept +3.0 ps. The grade's top now runs
the scan output stage after its last repair, with LVT buffers:

::

  scan_out flat: scan_out[0] hold -12.88 ps from u_sequencer.readback_data[72]$_DFF_P_/QN
  scan_out eco: scan_out[0] flat hold -12.9 ps, 2 buffers, 22.1 ps added, 9.2 ps expected
  scan_out eco: 2 buffers at the core scan outputs

Results
-------

Run ``ports_1.8`` ran the sign-off command with ``--record`` on the three
changed configurations, the grade's partition before its top, in a working
build whose layouts ``make`` had built from the committed scripts at commit
c159384. Release 1.1's top's route stage was run again at that commit and
gave a DEF, netlist and SPEF byte-equal to the ones first signed off; its
GDS, merged again, was signed off again.

=============================  =========  =================  ==================  =========  ========  ====================
Configuration                  Sign-off   Func setup / hold  Shift setup / hold  Power mW   Drop      ``mend_1.7`` func
=============================  =========  =================  ==================  =========  ========  ====================
``nhu_top-underflow_block``    PASS       +72.7 / +16.2      +763.1 / +16.2      314.18     1.337%    +72.7 / +16.2
``nhu_replica_1200``           PASS       +21.6 / +5.6       +7608.1 / +5.6      86.55      0.308%    +29.0 / +5.5
``nhu_top_1200``               PASS       +24.0 / +5.8       +803.1 / +5.8       373.03     1.588%    +32.6 / +4.9
=============================  =========  =================  ==================  =========  ========  ====================

The grade partition's worst setup path is a lane input
(``lane_req_valid[0]`` to ``gen_lane[0].u_lane.ready_q``), not a scan input.
Mutant survivors are the known ones (31 at both tops, 104 in the grade's
partition).

Project checks (``eco-checks``, ``grade-checks``) passed on both tops, each
with its floorplan checks, scan shift through the traced chains, the
four-state run, flat timing, the Vt share, the drop maps and
``reset-paths``, and for the grade the lane input and hold cell checks:

::

  release 1.1  flat   func +53.7 / +16.7 ps, shift +759.9 / +16.7 ps (was FAIL hold -2.6 ps)
  release 1.1  drop   VDD 11.50 mV 1.82%, VSS 12.55 mV 1.99% whole, PASS
  grade        flat   func +16.6 / +4.9 ps, shift +798.3 / +4.9 ps at 833 ps
  grade        drop   VDD 13.68 mV 2.17%, VSS 14.94 mV 2.37% whole, PASS
  grade        taps   clk_core_tap_0 -11.2 ps at SS, clk_core_tap_1 -9.9 ps at FF against the partitions' mean
  grade        hold   partition SRAM pins 238 cells at a median 30.4 ps, top SRAM pins 212 cells at 32.2 ps

Hand-off sets. ``make handoff`` built and checked all five sets at commit
c159384, every check passing, and ``handoff-cases`` passed on revision B1's
and the derivative's sets (10 bad inputs failing as they must). The grade's
port timing check now reads every port within 6.4 ps of flat timing
(``scan_in[3]``), and ``scan_in[1]`` within 1.1 ps:

::

  port paths of nhu_top at SS, flat against the model, tolerance 10 ps
  check           ports  worst gap  untimed
  input setup       256       -6.4        0
  input hold        256        5.3        0
  output setup     1459       -1.2        0
  output hold      1459       -0.8        0
  port-timing: PASS

The grade's hand-off SDC, whose port delays are plain numbers without common
clock path credit, reads the top's outputs 1.9 to 45.2 ps below sign-off's
helper, within that credit (at most 60.5 ps); the least output setup it reads
at SS is -2.7 ps and the least output hold at FF +5.9 ps. Its read-back
passes.

Pictures: ``runs/nhu_top-underflow_block.png`` (release 1.1's routed top),
``runs/nhu_top_1200.png``, ``runs/nhu_replica_1200_routed.png`` and the
grade's drop maps ``runs/checks_1200_ir_*.png``.

.. image:: nhu_top-underflow_block.png
   :alt: Routed top of release 1.1 from run ports_1.8: the staging buffers in the west column, four partitions along the north edge, the update trunk in the south band

What failed or was not run
--------------------------

* The run was made in a working build, not in a fresh clone in release mode,
  so no release was made.
* The first layout of the grade's top on the buffered partition failed flat
  timing (above); it was signed off before the failure was read, SIGNOFF
  PASS at +24.0 / +5.8 ps, and that run's folder was replaced by the one
  recorded here.
* Sign-off and the project's checks of the other seven configurations were
  not run again; their layouts are those of run ``mend_1.7``.
