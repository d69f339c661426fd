run,design,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
top_ir_bare_grid,nhu_top,bare grid,,,,,,,static drop 1.26% VDD and 0.97% VSS of the top share 1.9%
top_ir_bare_grid_m5,nhu_top,bare grid,,,,,,,M5 offset 0.2 um gives every staging buffer bar its via: static drop 1.10% VDD and 0.97% VSS of the top share 1.9%
top_place_interim,nhu_top,placed,0,0,8.2,,,90949,setup slack +36.9 ps at SS on an interim partition view; design area includes the partitions and staging buffers
replica_grid_first,nhu_replica,placed,0,0,,269,,,M5 and M6 every 5.4 um on the RTL before epoch and stamps: static drop 0.86% VDD and 1.14% VSS of the partition share 0.5% (estimate)
replica_grid_m6_10p8,nhu_replica,placed,0,0,,23,,10327,M5 2.16 um and M6 10.8 um on the committed RTL: drop 0.42% VDD and 0.57% VSS (estimate)
replica_first_pass,nhu_replica,placed,0,0,5.8,42,,10327,"first synthesis 9184 cells and 2844 registers; worst setup slack +135.3 ps at SS with ideal clocks; M5 2.16 um and M6 5.4 um, drop 0.23% VDD and 0.26% VSS (estimate); overflow from a trial global route; area includes macros and taps"
top_place,nhu_top,placed,0,0,14.9,,,90957,setup slack +80.4 ps at SS on the partition views from its placed database; design area includes the partitions and staging buffers
replica_route_first,nhu_replica,routed,0,0,12.0,9,0,10529,"first whole sign-off run: FAIL on electrical port_buffers (scan_out[3:5] driven by functional nets); setup +65.9 ps at SS; overflow counts gcell edges over the router's 25% reserve, none short of tracks"
replica_route,nhu_replica,routed,0,0,9.4,10,0,10529,"SIGNOFF PASS; setup +72.5 ps at SS, hold +9.4 ps at FF; mean clock arrival 192 ps at SS, skew 36 ps; static drop 0.25%; 13035 cells, 1.4% SLVT; area includes macros and taps"
replica_freeze,nhu_replica,routed,83.6,0,2.8,7,0,19510,"SIGNOFF PASS at the frozen outline 122.472 by 159.3 um, 54.03% routed; M5 straps from 0.66 um clear of the macro pin edges; mean clock arrival 195 ps at SS, skew 45 ps; static drop 0.257%; 13006 cells, 1.78% SLVT; area is the outline"
top_freeze,nhu_top,routed,91.8,0,8.2,1,0,121706,"SIGNOFF PASS on 604 by 201.5 um with the frozen partition; flat: setup +73.9 ps SS, hold +12.9 ps FF, core_clk insertion 451 ps and skew 51 ps SS (326 and 74 ps FF); static drop 1.289% of 1.9%; whole block 1.93% of 3% at 1.25 times peak; area is the die"
top_ir_bare_grid_frozen,nhu_top,bare grid,,,,,,121706,"frozen die 604 by 201.5 um, M7 straps every 6.25 um, partition abstract: static drop 0.93% VDD and 0.90% VSS of the top share 1.9%"
replica_release_1.0,nhu_replica,routed,83.6,0,2.8,7,0,19510,"release 1.0 at 3a869fe from a fresh clone: SIGNOFF PASS, 28 checks with the outline goal (19,509.79 of 19,510 um2); mutants 30 of 30 and 19 of 20; layouts and recorded figures as at freeze"
top_release_1.0,nhu_top,routed,91.8,0,8.2,1,0,121706,"release 1.0 at 3a869fe from a fresh clone: SIGNOFF PASS, 29 checks with the outline goal; flat +73.9 ps SS and +12.9 ps FF, nearest SRAM path 12.9 ps hold at FF; 21 exceptions over 5,338 endpoints; make handoff passed in 40 s"
eco_full_try,nhu_top-underflow_block,routed ECO,44.7,0,8.3,0,0,121706,"release 1.1 ECO with the patch's cells in RVT as synthesized: 348 cells added, 182 removed, 767 nets rerouted; all checks passed but record (no row yet); flat setup +17.2 ps SS on the new buffer_length cone"
eco_full,nhu_top-underflow_block,routed ECO,91.7,0,8.5,0,0,121706,"release 1.1 ECO with the patch's cells in LVT: SIGNOFF PASS, 30 checks, frozen and goals (348 added, 182 removed, 0 moved or resized, 766 nets rerouted of at most 800); flat +74.5 ps SS and +12.9 ps FF; drop maps 1.77% VDD and 1.93% VSS at 1.25 times peak"
replica_release_1.1,nhu_replica,routed,83.6,0,2.8,7,0,19510,"release 1.1 at 8f89560 from a fresh clone, release mode: SIGNOFF PASS, 29 checks with record; as in release 1.0"
top_release_1.1,nhu_top,routed,91.8,0,8.2,1,0,121706,"release 1.1 at 8f89560 from a fresh clone, release mode: the released top, SIGNOFF PASS, 30 checks with record; the ECO's start"
eco_release_1.1,nhu_top-underflow_block,routed ECO,91.7,0,8.5,0,0,121706,"release 1.1 at 8f89560 from a fresh clone, release mode: SIGNOFF PASS, 31 checks with record; DEF equal to eco_full's; make signoff 44 min 32 s, make handoff 57 s"
timer_correlation,nhu_top,routed,,,,,,,"the layout's timer against sign-off on the released levels and the ECO's top: the flow's sessions off by up to 43 ps (final report) and 396 ps (ECO stages, no wires); with the timing setup and the open extractor's parasitics every judged path within 2.2 ps"
speed_1200_trial,nhu_replica_1200,routed,22.9,0,3.3,,,19510,"released scripts with the grade's constraints at 833 ps: sign-off slack only; 13941 cells, 82% RVT, 54.35% of the outline"
speed_1200_trial,nhu_top_1200,routed,6.3,0,3.0,,,121706,"released scripts with the grade's constraints: sign-off slack +6.3/+3.0 ps; flat -6.0 ps (TNS -19.1) on the retire ports, hold +5.7 ps; the global route removed 968 lane hold buffers"
speed_1200_lvt,nhu_replica_1200,routed,38.3,0,11.9,,,19510,"LVT and SLVT only, buffers for hold: 4575 hold cells, 54.96% of the outline, over the floorplan check's 54% bar"
speed_1200_delay_cells,nhu_replica_1200,routed,44.7,0,10.8,,,19510,"delay cells HB1xp67 to HB4xp67 for hold: 3039 hold cells, 53.91%; slack from the flow"
speed_1200_top_lvt,nhu_top_1200,routed,22.0,0,8.4,,,121706,"top in LVT without lane hold chains: flat +28.9/+8.4 ps; lane port buffers sized into delay cells, top floorplan check failed on pins; slack from the flow"
speed_1200_balance,nhu_top_1200,routed,14.0,0,7.4,,,121706,"lane input hold -40 ps, lane buffers and nets kept, top aimed 30 ps after the partitions' view: flat +20.6/+7.6 ps; partition's whole sign-off failed slew on three pins"
speed_1200_slew,nhu_replica_1200,routed,19.7,0,-18.3,,,19510,"slew margin of 20% in every repair: partition hold -18.3 ps in the flow on the lane valid path; dropped"
speed_1200_valid_kept,nhu_replica_1200,routed,14.0,0,9.1,,,19510,"lane valid nets free of hold cells ahead of the split, lane input hold -30 ps: 54.14%; at -40 ps hold was -24.6 ps; slack from the flow"
speed_1200_route_eco,nhu_top_1200,routed,-0.8,0,11.9,,,121706,"last repair on the routed database with hold repair: 1371 delay cells on lane outputs, flat -84.4 ps; its hold repair dropped"
speed_1200_route_setup,nhu_top_1200,routed,-2.2,-2.9,6.3,,,121706,"last repair with slew and setup only: partition +11.6/+9.3 ps with slew met; top misses on two retire inputs; flat +13.9/+11.8 ps"
speed_1200_hold15,nhu_top_1200,routed,,,,,,121706,"top hold margin 15 ps: flat -21.6 ps on the lane outputs; dropped"
speed_1200_cts_timing,nhu_top_1200,routed,-7.7,-23.7,3.1,,,121706,"port delays per corner after the tree: top hold cells 5921 to 3405, but lane input setup -7.7 ps in sign-off and flat -2.2 ps; dropped"
speed_1200_outputs,nhu_top_1200,routed,-10.0,-65.3,0.5,,,121706,"partition lane outputs 500 ps: top -10.0 ps, flat -18.6 ps; dropped"
speed_1200_trade,nhu_replica_1200,routed,11.6,0,9.3,0,0,19510,"14676 cells, 3.19% SLVT, 3659 hold cells, 54.14% of the outline; whole sign-off PASS, 28 checks; pins moved from release 1.0's"
speed_1200_trade,nhu_top_1200,routed,4.4,0,6.4,0,0,121706,"the last repair made 11 delay cells smaller for setup; flat +14.1/+11.8 ps; whole sign-off PASS, 29 checks; 376 pins moved from release 1.0's"
speed_1200_pins,nhu_top_1200,routed,2.9,0,-12.2,,,121706,"partition pins frozen at release 1.0's: pins of both levels equal release 1.0's; top hold -12.2 ps on retire_valid[6] left by the global route's hold repair at its buffer limit; the router's own hold repair in the last stage put cells on 74 lane inputs"
speed_1200,nhu_replica_1200,routed,14.8,0,9.4,0,0,19510,"the grade's partition: pins at release 1.0's positions; 14446 cells, 2.28% SLVT, 3384 hold cells, 54.08% of the outline; whole sign-off PASS, 28 checks (replica_1200_full); power 84.0 mW, drop 0.31% at peak"
speed_1200,nhu_top_1200,routed,2.9,0,5.2,0,0,121706,"the grade's top: the last repair mended one hold endpoint and made 344 delay cells smaller on output paths; whole sign-off PASS, 29 checks (top_1200_full); flat +1.5/+11.1 ps; insertion 465/60 ps SS, 319/61 ps FF; drop 2.12% VDD and 2.31% VSS at 1.25 times peak"
handoff_1200,nhu_top_1200,hand-off,,,,,,121706,"both hand-off sets in 2 min 56 s; the grade's abstracts equal release 1.0's pins and outline; the partition cell of the merged GDS equals the set's, and the check fails on release 1.0's partition (20 of 39 layers)"
replica_release_1.2,nhu_replica,routed,83.6,0,2.8,7,0,19510,"release 1.2 at 729d130 from a fresh clone, release mode: SIGNOFF PASS, 29 checks; as in release 1.1"
top_release_1.2,nhu_top,routed,91.8,0,8.2,1,0,121706,"release 1.2 at 729d130 from a fresh clone, release mode: SIGNOFF PASS, 30 checks; as in release 1.1"
eco_release_1.2,nhu_top-underflow_block,routed ECO,91.7,0,8.5,0,0,121706,"release 1.2 at 729d130 from a fresh clone, release mode: SIGNOFF PASS, 31 checks; DEF equal to release 1.1's"
replica_1200_release_1.2,nhu_replica_1200,routed,14.8,0,9.4,0,0,19510,"release 1.2 at 729d130 from a fresh clone, release mode: SIGNOFF PASS, 29 checks with record; DEF equal to run speed_1200's"
top_1200_release_1.2,nhu_top_1200,routed,2.9,0,5.2,0,0,121706,"release 1.2 at 729d130 from a fresh clone, release mode: SIGNOFF PASS, 30 checks with record; grade checks pass; make signoff 81 min 26 s, make handoff 2 min 21 s"
recovery_taps_far,nhu_top_1200,routed,20.1,0,5.8,,,121706,"flat timing: top registers on taps of the trunk, each tap on the trunk net that the tree step timed nearest the partitions' mean; two taps hung on far runs that routed 40 ps earlier than estimated: top registers -19.0 ps at SS and -16.8 ps at FF from the partitions' mean, skew 94.6 ps at SS; dropped"
recovery_taps_own,nhu_top_1200,routed,22.2,0,5.4,,,121706,"flat timing: each tap on the trunk run into its own partition, up to four LVT delay buffers: -8.0 / -14.4 ps from the partitions' mean, skew 53.1 / 48.3 ps; the small taps still early"
recovery_taps_eight,nhu_top_1200,routed,22.0,0,5.8,,,121706,"flat timing: up to eight LVT delay buffers a tap: +1.6 / -7.2 ps from the partitions' mean, skew 45.7 / 42.3 ps; top 10,417 cells, 570 hold cells, 1,233 SLVT; release 1.2 partition"
recovery_margin5,nhu_replica_1200,routed,28.5,0,5.0,,,19510,"one hold margin of 5 ps, port delays per corner, lane input hold -18 ps, SRAM pins mended: sign-off +28.5 / +5.0 ps (every check but record), 1,017 hold cells, 608 on scan hops"
recovery_margin5,nhu_top_1200,routed,30.0,0,4.9,,,121706,"flat timing with the margin-5 partition: -3.6 / -10.9 ps from the partitions' mean; worst hold a partition scan hop"
recovery_sizes,nhu_top_1200,routed,37.2,0,5.0,,,121706,"delay buffers of three sizes and four tap sizes: -5.4 / -9.1 ps; sign-off +37.2 / +4.98 ps (ring_in_data[9] 0.02 ps under the margin after the mended nets were routed again), every other check passed"
recovery_scan_order,nhu_replica_1200,routed,22.8,0,6.1,,,19510,"chains ordered again after the clock tree: 1,539 of 2,836 hops across leaves before, 122 after; sign-off slack only +22.8 / +6.1 ps"
recovery_scan_order,nhu_top_1200,routed,14.9,0,6.2,,,121706,"flat timing with ordered chains at both levels: -11.0 / -12.1 ps from the partitions' mean, because the tree step timed the trunk 24 ps early at SS (its double-width rule, which the router tapers away)"
recovery_trunk_rule,nhu_top_1200,routed,8.1,0,5.9,,,121706,"trunk rule assigned at global routing, the top's tree priced on M6 and M7: -2.3 / -6.4 ps; flat setup +8.1 ps on the retire inputs, which took 122 ps of hold cells for the SS reference register read at FF"
recovery_first,nhu_top_1200,routed,43.1,0,5.8,,,121706,"input hold read against the register nearest the mean at both corners: flat +37.8 / +5.6 ps, -3.8 / -5.9 ps; sign-off slack +43.1 / +5.8 ps but failed structure, equivalence, RTL, gate simulation and power: the chain order had removed a buffer that also fed logic (load_slew3019)"
scan_order_m20,nhu_replica_1200,global route,19.9,,20.1,,,19510,"release 1.2's flow with the chains ordered after the clock tree, hold margin 20 ps: 3,201 hold cells (2,161 on scan hops) against 3,384 (2,447); same-leaf hops still need cells at 20 ps; routed 53.94%"
scan_order_m5_base,nhu_replica_1200,global route,42.4,,7.0,,,19510,"release 1.2's flow with a 5 ps hold margin, chains as before: 2,170 hold cells, 1,047 on scan hops; routed 53.59%"
scan_order_m5,nhu_replica_1200,global route,23.4,,7.4,,,19510,"release 1.2's flow with a 5 ps hold margin and ordered chains: 1,426 hold cells, 102 on scan hops; routed 53.37%"
recovery_before,nhu_top_1200,routed,2.9,0,5.2,,,121706,"release 1.2's grade measured again from copies of its databases: sign-off slack reproduced; top's own power 26.8 mW, leakage 0.462 mW; partition 84.0 mW, leakage 1.231 mW"
recovery_1.3,nhu_replica_1200,routed,41.5,0,5.7,0,0,19510,"release 1.3 layouts in the working tree: SIGNOFF PASS, 28 checks, figures recorded; 354 hold cells (36 on scan hops), 53.03% of the outline, 83.9 mW"
recovery_1.3,nhu_top_1200,routed,39.4,0,5.5,0,0,121706,"release 1.3 layouts: SIGNOFF PASS, 29 checks; flat +37.8 / +6.2 ps, top registers -2.1 / -3.9 ps from the partitions' mean, insertion 436 / 311 ps, skew 54 / 40 ps; 412 hold cells, 1,237 SLVT; 362.2 mW"
release_1.3,nhu_replica,routed,83.6,0,2.8,7,0,19510,"release 1.3 run at 8f48773 from a fresh clone, release mode: SIGNOFF PASS, 29 checks with record; DEF equal to the working tree's"
release_1.3,nhu_top,routed,91.8,0,8.2,1,0,121706,"release 1.3 run at 8f48773 from a fresh clone, release mode: SIGNOFF PASS, 30 checks with record; DEF equal to the working tree's"
release_1.3,nhu_top-underflow_block,routed ECO,91.7,0,8.5,0,0,121706,"release 1.3 run at 8f48773 from a fresh clone, release mode: SIGNOFF PASS, 31 checks with record; DEF equal to release 1.1's"
release_1.3,nhu_replica_1200,routed,41.5,0,5.7,0,0,19510,"release 1.3 at 8f48773 from a fresh clone, release mode: SIGNOFF PASS, 29 checks with record; DEF byte-equal to recovery_1.3's; every figure as recovery_1.3"
release_1.3,nhu_top_1200,routed,39.4,0,5.5,0,0,121706,"release 1.3 at 8f48773, release mode: SIGNOFF PASS, 30 checks with record; grade checks pass (scan shift, four-state, flat +37.8 / +6.2 ps, drop 2.21% VDD and 2.31% VSS at 1.25 times peak, lane inputs 0 cells); make signoff 80 min 16 s; make handoff at eb7c6cc 2 min 44 s with sign-off's SPEF"
timer_correlation_1.3_first,nhu_replica_1200,routed,,,,,,,"timer correlation on release 1.3's databases: stopped at the first shift session, whose NHU_PLAIN_PORT_DELAYS was empty; fixed in cf7e72e"
timer_correlation_1.3,nhu_top_1200,routed,,,,,,,"timer correlation on release 1.3's databases (DEF byte-equal to release_1.3's): every judged path within 0.3 ps of sign-off; the layout tool's SPEF a median 11.0% and 10.6% more capacitance a net"
handoff_parasitics_try,nhu_top_1200,hand-off,,,,,,121706,"both sets with sign-off's SPEF in the working tree before commit: all checks pass; the top's SS Liberty within 8.2 ps (grade) and 5.8 ps (1.0 GHz) of flat timing; bad inputs (a moved cell, another level's run, a PARTIAL run) each fail"
rev_b_grid_23,nhu_replica_rev_b,routed,72.3,0,5.5,0,0,19510,"revision B partition with a square 26 um spare grid (23 groups): sign-off passed but for the record row; replaced by the checkerboard of 18 groups"
rev_b_scan_hops,nhu_replica_rev_b,clock tree,,,,,,19510,"first clock tree stage stopped (FLW-0184): setup repair after placement put 4 scan hops behind inverter pairs; hops moved ahead of the pairs after repair, then the scan order stopped on 18 spare flops outside the chains (FLW-0194) until it left spares out by name"
rev_b_1.4,nhu_replica_rev_b,routed,46.4,0,5.7,0,0,19510,"18 spare groups (252 cells, 2.15%, reach 28.1 um); SIGNOFF PASS 28 checks with --record; 412 hold cells; utilization 53.29%; 70.13 mW, leakage 1.097 mW; equivalence gates at 4_cts and 5_route pass"
rev_b_try1,nhu_top_rev_b,routed,128.3,0,4.4,0,0,121706,"LVT tap trimming, hold mends aimed at 5.5 ps: sign-off hold +4.4 ps (retire_valid[7]) under the 5 ps target, levels failed because the partition's run was being rewritten; flat +107.1 / +4.6 ps; clk_core_tap_1 +20.1 ps at SS, clk_core_tap_2 -12.0 ps at FF"
rev_b_try2,nhu_top_rev_b,routed,103.1,0,8.0,0,0,121706,"SLVT delay buffers in the tap trimming, hold mends aimed at 6.5 ps: SIGNOFF PASS; flat +61.4 / +6.8 ps, taps within 9.5 ps; leakage of the top's own cells 0.362 mW over release 1.1's 0.353"
rev_b_1.4,nhu_top_rev_b,routed,90.1,0,8.0,0,0,121706,"873 SLVT cells made LVT where setup keeps 90 ps: SIGNOFF PASS 29 checks with --record; flat +46.6 / +6.8 ps, top -4.4 / +0.5 ps and taps within 9.5 ps of the partitions; 163 hold cells; SLVT 1.58%; leakage 0.323 mW; 302.74 mW block; 51 spare groups (714 cells, 6.33%); rev-b-checks PASS; timer correlation within 1.9 ps"
rev_b_released_levels,nhu_top,routed,,,,,,,"fresh clone of the commits that change scan_order.tcl, post_cts.tcl and route_eco.tcl: make layouts and make eco-gds give all five released DEF files byte-equal to release 1.3's"
rev_b_trim,nhu_replica_rev_b,routed,,,3.4,0,0,19510,"hold cells trimmed on the routed database where they keep more than 15 ps beyond the margin at both corners: partition trunk 216 cells at 14.8 ps, SRAM pins 7 at 35.7 ps, top SRAM pins 201 at 18.7 ps, flat +67.0 / +5.6 ps; partition sign-off hold +3.4 ps on SRAM write data, failed; not kept, the second try without SRAM pins cut off before sign-off"
rev_b_drive,nhu_top_rev_b,routed,90.1,0,8.0,0,0,121706,"the repair on the routed database makes the top's BUFx2 and BUFx3 into u_replica0 scan_in[0] and scan_in[1] BUFx6f, where the partition's view lumps 16.3 and 18.0 fF at the pin: SIGNOFF PASS 29 checks with --record; the top's SS Liberty view within 8.2 ps of flat timing on every port (was 12.2 against 10); rev-b-checks PASS with unchanged figures; timer correlation within 1.9 ps"
release_try1,nhu_top_1200,sign-off,,,,,,,"first release run of release 1.4 from a fresh clone of 209700d, started in the session's first minute: nhu_replica, nhu_top, nhu_top-underflow_block and nhu_replica_1200 SIGNOFF PASS, then stopped with the make recipe by a kill whose pattern matched its command text; nhu_top_1200 passed on its own; all seven routed DEF files equal to the working tree's"
release_1.4,nhu_top_rev_b,sign-off,90.1,0,8.0,0,0,121706,"release run of release 1.4: make signoff SIGNOFF_RECORD=--release from a fresh clone of b7da297 with empty build and home folders, 108 minutes: SIGNOFF PASS for all seven configurations, project checks pass on every top (grade-checks on grade and on rev_b PASS); make handoff built all three sets in 6 minutes, revision B top Liberty within 8.2 ps of flat timing; released DEF files byte-equal to release 1.3"
b1_trial1,nhu_top_rev_b-count_clear,trial route,82.1,0,3.9,0,0,121706,"first trial of revision B1 on revision B's routed top: 35 spare cells wired from the mapping, 13 pins moved, equivalence gate passed in 16 s, 73 changed nets and 76 with new wiring, no DRC violation; every spare output above 212 ps of setup, but shift hold into spare_g12_flop +3.9 ps at FF because its clock arrives after code_word[10]'s (layout flow's estimate)"
b1_signoff_try1,nhu_top_rev_b-count_clear,sign-off,89.7,0,8.0,0,0,121706,"first whole sign-off run of revision B1, made before the testbench patch: SIGNOFF FAIL on bench, gatesim, coverage and mutants, because the released registers test read REVISION 0x0001 where it expected zero, and on record (no row yet); frozen, equiv, rtl, goals, slack, drc and lvs passed; the bench patch then changed that expectation"
b1_1.5,nhu_top_rev_b-count_clear,sign-off,89.7,0,8.0,0,0,121706,"revision B1 with spare_g12_buf on the scan hop into spare_g12_flop (+16.9 ps): 36 spares, 74 changed nets, 75 rerouted, cells added/removed/moved/resized 0; SIGNOFF PASS with --record (frozen, equiv, rtl, goals pass); flat +46.2 / +6.8 ps; rev-b1-checks PASS; timer correlation within 1.9 ps; hand-off set rev_b1 built, masks V1-V6 and M2-M7"
release_1.5,nhu_top_rev_b-count_clear,sign-off,89.7,0,8.0,0,0,121706,"release run of release 1.5: make signoff SIGNOFF_RECORD=--release from a fresh clone of ec664a7 with empty build and home folders, started 75 minutes into the session, 129 minutes: SIGNOFF PASS for all eight configurations, project checks pass on every top (grade, rev_b, rev_b1), B1 cases fail on the release 1.1 RTL; the seven released DEF files byte-equal to release 1.4, B1 equal to b1_1.5; make handoff at 0ac8cd8 built four sets, rev_b1 after a restart (pulled drop maps newer than their summary), masks V1-V6 and M2-M7, top Liberty within 8.2 ps"
b4_trial1,nhu_replica_b4,placement,112.0,0,,129,,19490,"first trial of the four-bank partition: 120.312 by 162.0 um, columns of six 128x64 with the adjacency macros north; placed at 55.2%; read paths +269.2 ps (adjacency) and +318.2 ps (encapsulation) at SS with OCV, ideal clock; trial global route 129 overflowing edges (101 on M6), over the inner columns at mid height"
b4_trial2,nhu_replica_b4,placement,,0,,1005,,20290,"124.416 by 163.08 um, adjacency macros north: placed at 52.9%; read paths +302.3 / +274.1 ps; trial global route 1005 overflowing edges (727 on M6), encapsulation words crossing the inner columns on M6 at mid height"
b4_trial3,nhu_replica_b4,placement,,0,,41,,20290,"the same outline with the encapsulation halves north and the adjacency macros south: placed at 53.0%; read paths +191.4 / +224.2 ps, no register stage; trial global route 41 overflowing edges (36 on M6); kept"
b4_pass0_v1,nhu_replica_b4,final,57.8,0,5.4,809,0,20290,"the whole flow ran on trial 2's floorplan (encapsulation south) because the derivative's floorplan script was not yet in the floorplan stage's inputs: global route 809 overflowing edges, routed with 0 violations, layout timer +57.8 / +5.4 ps; dropped"
b4_pass0,nhu_replica_b4,final,38.0,0,5.5,110,0,20290,"trial 3's floorplan to GDS on 124.416 by 163.08 um: global route 110 overflowing edges, routed clean, layout timer +38.0 / +5.5 ps with 9 slew misses on hold cells; routed at 53.29%, which rounds to 53%; sign-off stopped after electrical (9 slew pins); the outline then narrowed to revision B's width"
b4_pass1,nhu_replica_b4,sign-off,60.8,0,4.9,77,0,19973,"first full pass on 122.472 by 163.08 um (revision B's width): placed 53.8%, routed 54.14%, aspect 1.332; read paths +275.6 / +211.8 ps; global route 77 overflowing edges, routed clean; SIGNOFF PASS with --record (27 checks), hold +4.949 ps below the 5 ps target; drop 0.45% per rail at 1.25 times peak; power 119.2 mW"
b4_pass1,nhu_top_b4,sign-off,97.9,0,7.0,,0,123988,"first full pass of the top, 604 by 205.28 um on b4_pass1's partition: SIGNOFF FAIL on design (the design file named a constraints file that does not exist), electrical (stamp_epoch of each partition 0.386 to 0.396 ns against 0.32 at SS: the partition's view lumps the 145 um wire behind it), levels (the partition's earlier run) and record; slack, clocks, crossings, drc, lvs, ir, gatesim, bench pass; flat func +61.9 / +6.4 ps, shift +757.6 / +6.4 ps; whole drop 1.60% VDD, 1.38% VSS at 1.25 times peak; hold classes over 15 ps beyond the margin: partition trunk 217 cells (24.5 ps median), partition SRAM pins 162 (35.7), top SRAM pins 223 (28.4), top retire inputs 19 (21.6)"
b4_pass2a,nhu_replica_b4,sign-off,66.0,0,4.9,,0,19973,"second pass: SDC max transition of 150 ps on the outputs, a BUFx4f at each scan input pin, hold left to the global route and the routed database; SIGNOFF FAIL on clocks only: port skew 56.3 ps at SS against 50, capture_adj[0] clocked at 247 ps against a mean of 191, because six SRAM clock buffers hung on one branch (clknet_2_3_0, 52 fF, 102 ps slew); dropped"
b4_pass2b,nhu_replica_b4,sign-off,81.2,0,5.1,,0,19973,"SRAM clock buffers charged for the delay that they add to their net's sinks (weight 4): port skew 29.6 ps; SIGNOFF FAIL on electrical only: hold5396 (HB1xp67 on two SRAM address pins, 14.4 fF) at 329 ps slew against 320; dropped"
b4_pass2,nhu_replica_b4,sign-off,81.2,0,5.1,88,0,19973,"a BUFx2 behind each driver over its slew limit on the routed database: SIGNOFF PASS (27 checks, --record), setup +81.2 ps, hold +5.10 ps, port skew 29.6 ps, drop 0.356% per rail at peak, 119.2 mW of which 115.8 mW in the 24 macros; global route 88 overflowing edges (72 on M6) before repair, routed clean; 54.22% routed; read paths +177.5 / +240.3 ps placed; 480 hold cells; the top then missed its drop"
b4_pass2,nhu_top_b4,sign-off,91.0,0,7.1,,0,123988,"top on b4_pass2's partition: SIGNOFF FAIL on ir only, VSS 2.09% against 1.9% at peak (VDD 1.88%), block power 499.1 mW; flat func +36.0 / +5.7 ps, shift +751.7 / +5.7 ps; whole drop at 1.25 times peak 2.80% VDD, 3.06% VSS (fail); core_clk insertion / skew 441.0 / 53.6 ps at SS, 313.0 / 37.5 ps at FF; top registers -3.2 / -2.9 ps, taps within 6.0 ps; hold classes over 15 ps beyond the margin: partition SRAM pins 203 cells (26.0 ps median), partition scan hops 12 (21.4), top SRAM pins 269 (35.5), top retire inputs 18 (22.5), top other 27 (46.8); lane inputs, scan shift, four-state, vt-share, spare checks PASS"
b4_pass3,nhu_replica_b4,sign-off,87.3,0,5.1,26,0,19973,"RTL freeze (f0f6fbf): a clock gate in each SRAM wrapper, the tree builder buffering each gated net, SRAM clock pins -3.9 to +9.7 ps from the register mean at SS; SIGNOFF PASS (27 checks, --record), shift +7531.0 / +5.2 ps, port skew 12.4 ps, 58.8 mW (macros 56.0 mW), drop 0.173% per rail at peak; read paths +270.8 / +254.7 ps placed; global route 26 overflowing edges (24 on M6), routed clean; 54.15% routed; 526 hold cells"
b4_pass3,nhu_top_b4,sign-off,91.9,0,6.8,,0,123988,"top on b4_pass3's partition: SIGNOFF PASS (29 checks, --record), shift +734.0 / +6.8 ps, block 257.3 mW, drop 1.03% per rail at peak; flat func +66.0 / +6.4 ps, shift +732.4 / +6.4 ps; core_clk 432.8 / 45.0 ps at SS, 311.0 / 35.6 ps at FF; top registers -0.5 / -0.6 ps, taps within 4.0 ps; whole drop 1.51% per rail at 1.25 times peak; hold classes over 15 ps beyond the margin: partition SRAM pins 163 cells (27.2 ps median), top SRAM pins 221 (38.0); b4-checks PASS"
b4_close1,nhu_replica_b4,route eco,87.0,0,5.5,,,19973,"closure trial on b4_pass3's partition: the routed repair resizes or removes each hold cell of the repair before routing from the routed need (keep 8 ps at FF): 7 removed, 34 smaller; SRAM-pin class 156 cells at 25.8 ps median (was 163 at 27.2); the cells are needed but overshoot, because the SRAMs are clocked with the registers and the view holds for 50 ps"
b4_close1,nhu_top_b4,route eco,91.9,0,7.0,,,123988,"closure trial, top with the same resizing: 20 removed, 138 smaller; SRAM-pin class 201 cells at 13.6 ps median (was 221 at 38.0); kept"
b4_close2,nhu_replica_b4,route eco,61.7,0,5.8,,,19973,"each wrapper gate's clock pin moved up to the trunk net that brings its SRAMs nearest 25 ps at FF ahead of the register mean: SRAM-pin class gone (242 hold cells), but the gates' wires on the trunk made every register 67 ps later at SS (mean 269.1 ps) and setup fell to +39.4 ps before the repair; dropped"
b4_close3,nhu_replica_b4,route eco,62.6,0,5.5,,,19973,"a clock buffer per SRAM column on the root net, placed among the column's gates: SRAMs at 102 to 107 ps at FF against a target of 101.8, no SRAM-pin cells (220 hold cells), but the root's long wires made the register mean 17 ps later at SS (219.9 ps) and setup +62.6 ps; dropped"
b4_close4,nhu_replica_b4,route eco,78.2,0,7.0,,,19973,"the column buffers placed beside the root buffer, sized BUFx4f to BUFx16f to the target: SRAMs 96.4 to 109.7 ps at FF against 101.8, register mean 203.1 ps at SS (b4_pass3 202.5), no SRAM-pin cells, 186 hold cells (trunk 15.2, lane inputs 12.8, scan hops 16.9 ps median); mends aim at 6.5 ps; final report setup +77.5 ps; kept"
b4_close4,nhu_top_b4,route eco,93.0,0,7.1,,,123988,"top on b4_close4's partition: 28 hold cells removed and 163 made smaller from the routed need, 27 mends; SRAM-pin class 212 cells at 13.8 ps median, retire inputs 33 at 13.7, 262 hold cells; final report setup +59.8 ps"
b4_close4,nhu_replica_b4,sign-off,76.1,0,6.7,,0,19973,"closure (layouts of d466e02): SIGNOFF PASS (28 checks, --record), shift +7534.1 / +6.7 ps, port skew 25.6 ps, 54.03% routed, 75.2 mW at the full-offer window (macros 67.6 mW), drop 0.297% per rail at the window's power; 186 hold cells, SRAM-pin class none"
b4_close4,nhu_top_b4,sign-off,92.9,0,6.6,,0,123988,"top on b4_close4's partition: SIGNOFF PASS (29 checks, --record), shift +735.2 / +6.6 ps, block 323.5 mW at the window, drop 1.32% at the window's power; flat func +59.9 / +7.6 ps, shift +732.6 / +7.6 ps; core_clk 432.6 / 86.4 ps at SS, 309.7 / 67.3 ps at FF (SRAM clocks ahead); top registers -6.7 / -7.2 ps, taps within 8.0 ps; whole drop 1.77% VDD, 2.02% VSS at 1.25 times the window's power; hold classes within 20 ps (top SRAM pins 212 at 13.8); b4-checks PASS"
window_1.6,nhu_replica,sign-off,83.6,0,2.8,,0,19510,"release 1.0's partition at the full-offer window (configurations of 3f9a1f6, layout of release 1.5): SIGNOFF PASS (--record), 72.7 mW, drop 0.258% at that power"
window_1.6,nhu_top,sign-off,,,,,0,121706,"release 1.0's top at the window: SIGNOFF FAIL on ir only, VSS 1.901% against 1.9% at hold8319 (VDD 1.202%), block 314.2 mW; whole drop at 1.25 times 1.82% VDD, 2.70% VSS (make ir-maps); listed in signoff/pending, layout unchanged"
window_1.6,nhu_top-underflow_block,sign-off,,,,,0,121706,"release 1.1's top at the window: SIGNOFF PASS (--record), VSS 1.861%, block 314.2 mW; make eco-checks PASS with whole drop 1.82% VDD, 2.65% VSS at 1.25 times"
window_1.6,nhu_replica_rev_b,sign-off,,,,,0,19510,"revision B's partition at the window: SIGNOFF PASS (--record), 72.5 mW, drop 0.258%"
window_1.6,nhu_top_rev_b,sign-off,,,,,0,121706,"revision B's top at the window: SIGNOFF PASS (--record), block 312.4 mW, VSS 1.330%; make rev-b-checks PASS with whole drop 1.82% VDD, 1.98% VSS at 1.25 times"
window_1.6,nhu_top_rev_b-count_clear,sign-off,,,,,0,121706,"revision B1's top at the window: SIGNOFF PASS (--record), block 312.4 mW, VSS 1.330%; make rev-b1-checks PASS with whole drop 1.82% VDD, 1.98% VSS at 1.25 times"
window_1.6,nhu_replica_1200,sign-off,,,,,0,19510,"the grade's partition at the window: SIGNOFF PASS (--record)"
window_1.6,nhu_top_1200,sign-off,,,,,0,121706,"the grade's top at the window: SIGNOFF PASS (--record), block 373.7 mW, drop 1.481% VDD, 1.591% VSS (partition 86.7 mW, 0.308%)"
release_1.6,nhu_replica,sign-off,83.6,0,2.8,,0,19510,"release run of release 1.6: make signoff SIGNOFF_RECORD=--release from a fresh clone of a409aab with empty build and home folders, started as the session's first action, 2 h 55 min: SIGNOFF PASS, 72.73 mW at the window, DEF 2b9ef89e7498 equal to release 1.5"
release_1.6,nhu_top,sign-off,91.8,0,8.2,,0,121706,"release run: SIGNOFF FAIL on ir only, VSS 1.901% against 1.9% at hold8319, 314.22 mW at the window; layout kept as released (DEF c3ee721c468c), the row of signoff/pending; whole drop at 1.25 times 1.82% VDD, 2.70% VSS"
release_1.6,nhu_top-underflow_block,sign-off,91.7,0,8.5,,0,121706,"release run: SIGNOFF PASS, VSS 1.861%, 314.18 mW; DEF c990ca30689e equal to release 1.5; make eco-checks PASS, whole drop 1.82% VDD, 2.65% VSS"
release_1.6,nhu_replica_1200,sign-off,41.5,0,5.7,,0,19510,"release run: SIGNOFF PASS, 86.71 mW; DEF 9ab030c7916a equal to release 1.5"
release_1.6,nhu_top_1200,sign-off,39.4,0,5.5,,0,121706,"release run: SIGNOFF PASS, 373.66 mW; DEF 94a3ed2cdb81 equal to release 1.5; make grade-checks PASS, whole drop 2.24% VDD, 2.37% VSS"
release_1.6,nhu_replica_rev_b,sign-off,46.4,0,5.7,,0,19510,"release run: SIGNOFF PASS, 72.48 mW; DEF 62cff984704c equal to release 1.5"
release_1.6,nhu_top_rev_b,sign-off,90.1,0,8.0,,0,121706,"release run: SIGNOFF PASS, 312.44 mW; DEF 212d3be0586d equal to release 1.5; make rev-b-checks PASS, whole drop 1.82% VDD, 1.98% VSS"
release_1.6,nhu_top_rev_b-count_clear,sign-off,89.7,0,8.0,,0,121706,"release run: SIGNOFF PASS, 312.44 mW; DEF 7893ab264b1d equal to release 1.5; make rev-b1-checks and the B1 cases on the release 1.1 RTL PASS, whole drop 1.82% VDD, 1.98% VSS"
release_1.6,nhu_replica_b4,sign-off,76.1,0,6.7,,0,19973,"release run: SIGNOFF PASS in release mode, shift +7534.1 / +6.7 ps, 75.18 mW, drop 0.297%; DEF ef3405324aef equal to b4_close4"
release_1.6,nhu_top_b4,sign-off,92.9,0,6.6,,0,123989,"release run: SIGNOFF PASS in release mode, shift +735.2 / +6.6 ps, 323.49 mW, drop 1.322%; DEF 8e9ef9d873f7 equal to b4_close4; make b4-checks PASS, flat +59.9 / +7.6 ps, whole drop 1.77% VDD, 2.02% VSS; make handoff built all five sets in 9 min 49 s"
mend_1.7,nhu_replica,sign-off,76.1,0,14.5,,0,19510,"mend_1.7 at fdaf250: SIGNOFF PASS, shift +7495.8 / +14.5, 72.78 mW, drop 0.258%"
mend_1.7,nhu_top,sign-off,50.0,0,12.6,,0,121706,"mend_1.7 at fdaf250: SIGNOFF PASS, shift +761.9 / +9.9, 314.52 mW, drop 1.337%"
mend_1.7,nhu_top-underflow_block,sign-off,72.7,0,16.2,,0,121706,"mend_1.7 at fdaf250: SIGNOFF PASS, shift +763.1 / +16.2, 314.18 mW, drop 1.337%"
mend_1.7,nhu_replica_1200,sign-off,29.0,0,5.5,,0,19510,"mend_1.7 at fdaf250: SIGNOFF PASS, shift +7582.0 / +5.5, 86.55 mW, drop 0.308%"
mend_1.7,nhu_top_1200,sign-off,32.6,0,4.9,,0,121706,"mend_1.7 at fdaf250: SIGNOFF PASS, shift +795.8 / +4.9, 373.00 mW, drop 1.588%"
mend_1.7,nhu_replica_rev_b,sign-off,82.1,0,5.7,,0,19510,"mend_1.7 at fdaf250: SIGNOFF PASS, shift +7506.8 / +5.7, 72.47 mW, drop 0.258%"
mend_1.7,nhu_top_rev_b,sign-off,93.8,0,7.1,,0,121706,"mend_1.7 at fdaf250: SIGNOFF PASS, shift +753.0 / +7.1, 312.40 mW, drop 1.330%"
mend_1.7,nhu_top_rev_b-count_clear,sign-off,90.5,0,8.3,,0,121706,"mend_1.7 at fdaf250: SIGNOFF PASS, shift +752.1 / +8.3, 312.40 mW, drop 1.330%"
mend_1.7,nhu_replica_b4,sign-off,57.1,0,7.0,,0,19973,"mend_1.7 at fdaf250: SIGNOFF PASS, shift +7465.3 / +7.0, 75.43 mW, drop 0.304%"
mend_1.7,nhu_top_b4,sign-off,79.9,0,6.3,,0,123989,"mend_1.7 at fdaf250: SIGNOFF PASS, shift +729.3 / +6.3, 324.44 mW, drop 1.326%"
ports_1.8,nhu_top-underflow_block,sign-off,72.7,0,16.2,,0,121706,"ports_1.8 at c159384: SIGNOFF PASS, shift +763.1 / +16.2, 314.18 mW, drop 1.337%; flat hold +16.7 (was -2.6 in mend_1.7)"
ports_1.8,nhu_replica_1200,sign-off,21.6,0,5.6,,0,19510,"ports_1.8 at c159384: SIGNOFF PASS, shift +7608.1 / +5.6, 86.55 mW, drop 0.308%; scan inputs buffered"
ports_1.8,nhu_top_1200,sign-off,24.0,0,5.8,,0,121706,"ports_1.8 at c159384: SIGNOFF PASS, shift +803.1 / +5.8, 373.03 mW, drop 1.588%; flat +16.6 / +4.9; hand-off port timing within 6.4 ps"
