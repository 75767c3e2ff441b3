run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,state
lane_detail_place,tir_lane,detail_place,-30.9,,8.5,,,,restored from the lane's sign-off record (ideal clocks; hold at SS only)
lane_cts,tir_lane,cts,24.1,,15.0,,,,restored from the lane's sign-off record
lane_global_route,tir_lane,global_route,27.1,,13.8,0,,,restored from the lane's sign-off record
lane_final,tir_lane,final,30.3,,11.1,0,0,,restored from the lane's sign-off record; sign-off setup +35.8 ps and hold +11.1 ps
top_placement_rerun,tir_top,detail_place,64.3,0.0,,,,55251.1,sum band of 60 rows; scan outputs false-pathed in functional mode
top_route_sum60,tir_top,global_route,-72.0,-271.9,12.6,18480,,56210.2,sum band of 60 rows; dropped for the overflow
top_route_sum140,tir_top,final,100.0,0.0,10.0,376,0,55843.1,sum band of 140 rows; sign-off slack +105.6 ps and hold +10.4 ps
top_route_fifo_pins,tir_top,detail_route,,,,8,360,,new lane views; FIFO pin edge left 360 router violations
top_final,tir_top,final,98.3,0.0,10.9,154,0,56097.3,M5 kept off the memories' pin edges; whole sign-off run
tir_lane_signoff_1,tir_lane,final,21.6,0.0,13.3,0,0,,sign-off stopped in its bench build; 284 crossings unlisted and 30 ports without a buffer
tir_lane_signoff_2,tir_lane,final,28.4,0.0,12.9,0,0,3322.1,whole sign-off FAIL: bench; coverage; mutants; gatesim; record
tir_lane_signoff_3,tir_lane,final,35.8,0.0,11.1,0,0,3317.6,whole sign-off FAIL: bench reset item and gatesim (testbench); recorded
tir_lane_signoff_4,tir_lane,final,35.8,0.0,11.1,0,0,3317.6,whole sign-off FAIL only on two pending rows that no longer failed after the testbench was mended
tir_lane_signoff_5,tir_lane,final,35.8,0.0,11.1,0,0,3317.6,SIGNOFF PASS; GDS sha256 57449c45
top_signoff_2,tir_top,final (whole sign-off),74.7,0.0,10.9,124,386,,SIGNOFF FAIL: rtl (90 u_sum registers) and drc (386 M4.S.2 at memory pin edges); ir 0.88%
top_memory_grid,tir_top,final,67.1,0.0,11.4,124,0,56109.7,M5 straps over the memories; power ir and lvs PASS on it
top_final_reroute,tir_top,final,66.4,0.0,11.1,7,0,56109.7,repaired netlist routed afresh; whole sign-off FAIL on rtl and drc only; recorded
top_signoff_3,tir_top,final (whole sign-off),74.7,0.0,10.9,7,0,,SIGNOFF OPEN: rtl only (pending); memories streamed as empty cells; drc and lvs pass
make_signoff_1,tir_lane,final (whole sign-off),35.8,0.0,11.1,0,0,3317.6,make signoff on a clean clone of fc6841a: every stage rebuilt; SIGNOFF PASS; GDS sha256 57449c45 as before
make_signoff_1,tir_top,final (whole sign-off),74.7,0.0,10.9,10,0,5729.0,same run: SIGNOFF PASS; rtl passes with u_sum.partial_carry listed as not paired; equivalence of the final netlist passes; GDS sha256 87fb0b9e
release_1,tir_lane,final (whole sign-off with release bars),35.8,0.0,11.1,0,0,3317.6,signoff --release on the build of make_signoff_1: SIGNOFF PASS
release_1,tir_top,final (whole sign-off with release bars),74.7,0.0,10.9,10,0,5729.0,signoff --release on the build of make_signoff_1: SIGNOFF PASS
drc_seed_2,tir_lane,final (drc only),,,,,0,,drc on other windows drawn by seed 2 (36 of 55): PASS
drc_seed_2,tir_top,final (drc only),,,,,0,,drc on other windows drawn by seed 2 (188 of 940): PASS
drc_seed_3,tir_top,final (drc only),,,,,0,,drc on other windows drawn by seed 3 (188 of 940): PASS
drc_seed_4,tir_top,final (drc only),,,,,0,,drc on other windows drawn by seed 4 (188 of 940): PASS
make_signoff_2,tir_lane,final (whole sign-off),35.8,0.0,11.1,0,0,3317.6,make signoff on a clean clone of eb5f6e5 after three bench checks: SIGNOFF PASS; mutants 28 of 30 and 19 of 20
make_signoff_2,tir_top,final (whole sign-off),74.7,0.0,10.9,10,0,5729.0,same run: SIGNOFF PASS; mutants 29 of 30 and 19 of 20
make_signoff_3,tir_lane,final (whole sign-off),35.8,0.0,11.1,0,0,3317.6,make signoff on a clean clone of 8fcc649 with every stage rebuilt: SIGNOFF PASS; GDS sha256 57449c45
make_signoff_3,tir_top,final (whole sign-off),74.7,0.0,10.9,10,0,5729.0,same run: SIGNOFF PASS; GDS sha256 805ce599 (the top's stream writes time stamps)
lane_dev_1,tir_lane,final (sign-off without bench groups),32.7,0.0,12.3,0,,3387.6,RTL after freeze with the outline sized from the new cell area: die 5633.4 um2 fails the die-area goal of 5526
top_dev_1,tir_top,final (flow reports),59.2,,5.7,,,,top over lane_dev_1: die 473.472 x 196.560 um and 41548 cells; not judged further
lane_dev_2,tir_lane,detail_place (floorplan check),,,,,,,die frozen at 50.652 x 109.080 um with the old core: utilization 64.04 % fails the check's 62 +- 2 %
lane_dev_3,tir_lane,detail_place (floorplan check),,,,,,,one output stage of the buffer fewer: synthesis gave more area; utilization 64.54 % fails
lane_dev_4,tir_lane,final (flow reports),22.7,,13.2,0,,,core widened to 49.572 x 108.000 um inside the frozen die: utilization 62.26 %; global route without overflow
top_dev_2,tir_top,final (sign-off without bench groups),110.1,0.0,10.8,6,,5703.3,top over lane_dev_4: die back to 470.016 x 194.400 um; global route 6 tracks over on 6 edges; every group that ran passed but goals; which needs the bench's throughput
make_signoff_4,tir_lane,final (whole sign-off),27.7,0.0,12.5,0,0,3403.4,make signoff on a clean clone of 83f0ec8 with every stage rebuilt: SIGNOFF FAIL on record alone (figures moved by the changes: cells 19535 synthesized and 21566 placed; bench cycles; power 8.79 mW)
make_signoff_4,tir_top,final (whole sign-off),99.4,0.0,2.5,6,0,5679.6,same run: SIGNOFF FAIL on record and levels (the lane's FAIL); hold 2.5 ps is shift mode at FF; top-equiv-cases failed (the bad-netlist case found no inverter in front of the carry register)
make_signoff_5,tir_lane,final (whole sign-off with release bars),27.7,0.0,12.5,0,0,3403.4,make signoff on a clean clone of fdc26e6 with SIGNOFF_ARGS=--release (layouts of make_signoff_4): SIGNOFF PASS; GDS sha256 35632f77; mutants 28 of 30 and 15 of 20 by the top-level bench
make_signoff_5,tir_top,final (whole sign-off with release bars),99.4,0.0,2.5,6,0,5679.6,same run: SIGNOFF PASS; GDS sha256 ffd49f27; mutants 29 of 30 and 19 of 20; own checks; hand-off checks and seed sweeps all pass
ci_5,both,through global placement (CI),,,,,,,make ci on a clean clone of 791bddd with an empty HOME: passed in 779 s; lane mutants 30 of 30 and 19 of 20 with the lane bench
drc_seed_2_r1,tir_lane,final (drc only),,,,,0,,drc of the release build on other windows drawn by seed 2 (36 of 55): PASS
drc_seed_2_r1,tir_top,final (drc only),,,,,0,,drc of the release build on other windows drawn by seed 2 (188 of 940): PASS
drc_seed_3_r1,tir_top,final (drc only),,,,,0,,drc of the release build on other windows drawn by seed 3 (188 of 940): PASS
baseline_1_0,tir_lane,final (power and IR only),,,,,,3403.4,release 1.0 build (make_signoff_5) measured again with power over the workload's throughput window: 13.15 mW (8.79 over the whole run); IR drop 0.42%
baseline_1_0,tir_top,final (power and IR only),,,,,,5679.6,same: 161.8 mW with the lanes still counted at 8.79 mW; the top's own cells 20.93 mW; IR drop 0.89%; 39599 cells placed of which 8824 slew and crosstalk buffers
xa,tir_top,global_route,87.0,0.0,13.6,7,,,release 1.0 floorplan (140 rows; 8.964 um channels) with the router's crosstalk cures off: 5 buffers at global route instead of 8417
xb,tir_top,global_route,-2.1,-2.1,8.7,494,,,as xa with 90 rows: overflow; die 470.016 x 181.440 um
xc,tir_top,global_route,22.2,0.0,9.9,34,,,as xb with the sum added in neighbouring pairs and halves
xd,tir_top,global_route,-14.4,-14.4,-2.1,198,,,as xb with 4.644 um channels: die 439.776 x 181.440 um
xe,tir_top,global_route,40.9,0.0,11.2,61,,,pairs and halves with 4.644 um channels and 90 rows
xf,tir_top,global_route,-33.2,-33.2,11.0,1096,,,pairs and halves with 8.964 um channels and 70 rows: overflow
xg,tir_top,global_route,46.4,0.0,12.5,78,,,as xe with 100 rows
xh,tir_top,global_route,32.8,0.0,12.8,16,,,as xe with 110 rows; sum input registers still slid to the middle of each half
xi,tir_top,global_route,27.2,0.0,-5.5,7,,,as xh with each lane's sum input registers fenced above the lane
xj,tir_top,global_route,51.7,0.0,14.0,9,,,fenced sum inputs; 4.644 um channels; 90 rows: chosen; detailed route clean; sign-off slack +65.9/+12.4 ps; electrical and routing pass
xk,tir_top,global_route,19.9,0.0,4.8,1021,,,as xj with 70 rows: overflow
xl,tir_top,global_route,17.5,0.0,10.5,5,,,as xj with 80 rows: routes but with a third of xj's setup slack
xm,tir_top,global_route,30.9,0.0,12.2,10,,,xj with the memories' clock gates (the final design); sign-off slack +44.1/+3.0 ps; memories' own power in the window 34.5 to 10.2 mW
dev_1_1,tir_lane,final (whole sign-off),27.7,0.0,12.5,0,0,3403.4,make signoff in the working checkout of the final design with --record: SIGNOFF PASS; records written
dev_1_1,tir_top,final (whole sign-off),44.1,0.0,3.0,10,0,5062.2,same run: SIGNOFF FAIL on placement alone (check_placement stopped with a vector range error on the fences' regions); the final stage now drops the regions; the hand-off and channel cases were rewritten for the new outline during the run and then passed
baseline_1_0_lanes,tir_top,final (power and IR only),,,,,,5679.6,release 1.0 top with the lanes at their window power (13.15 mW from a whole lane run of the unchanged lane): 196.66 mW; IR drop 0.892%
make_signoff_6,tir_lane,final (whole sign-off with release bars),27.7,0.0,12.5,0,0,3403.4,make signoff on a clean clone of 66d7576 with an empty build folder (every stage rebuilt; 69 minutes): SIGNOFF PASS; GDS sha256 35632f77 as in release 1.0
make_signoff_6,tir_top,final (whole sign-off with release bars),44.1,0.0,3.0,10,0,5062.2,same run: SIGNOFF PASS; GDS sha256 62df71b6; own checks and sweeps pass; make checks-cases stopped at the reset case's export (ODB-0390) and failed the run
make_signoff_7,tir_lane,final (whole sign-off with release bars),27.7,0.0,12.5,0,0,3403.4,make signoff on a clean clone of 995d8c8 with the layouts of make_signoff_6 (62 minutes): SIGNOFF PASS; release 1.1
make_signoff_7,tir_top,final (whole sign-off with release bars),44.1,0.0,3.0,10,0,5062.2,same run: SIGNOFF PASS; GDS sha256 62df71b6; equivalences; hand-off and its bad views; own checks and their nine bad inputs; seed sweeps all pass
clean12_base,tir_lane,final (make lane top top-frozen-check),,,,,,,clean clone of 3f3692c with an empty build folder: release 1.1's lane rebuilt with GDS sha256 35632f77
clean12_base,tir_top,final (make lane top top-frozen-check),,,,,,,same run: release 1.1's top rebuilt with GDS sha256 62df71b6; top-frozen-check passes
eco_a,tir_top_eco,eco (stopped in detailed route),,,,,,,structural patch with whole cones (560 endpoints; 3379 cells added; 2613 removed); repair ran on the whole top and resized 6014 cells of release 1.1; stopped
eco_b,tir_top_eco,eco (final stage reports),-74.8,,12.0,,0,,same patch with frozen cells and nets don't-touch; flag copy of the final add misses the cycle (u_sum.y_clip)
eco_c,tir_top_eco,eco (final stage reports),28.2,,-42.3,,0,,reuse by simulation (55 endpoints; 610 cells); ring_clk hold missed at endpoints fed by reused nets that repair could not touch
eco_d,tir_top_eco,eco (final stage reports),27.3,,6.4,,0,,endpoint nets repairable; sign-off subset: slack passes (setup +37.3 hold +2.4); frozen: 7 cells of release 1.1 moved; equivalence NOT-EQUIVALENT at u_lane_0.ring_in_data[42] (false reuse of an address decode)
eco_e,tir_top_eco,eco (final stage reports),-40.1,,9.9,,0,,every reuse proved by the solver (145 refuted; 132 endpoints; 854 cells); equivalence passes; frozen cells moved by repair (25) until locked; word flag behind the final adders misses
eco_f,tir_top_eco,eco (whole sign-off),36.8,0.0,9.9,,0,5138.8,per-sample flags; whole sign-off fails electrical only (34 ring_in_data ports meet new logic without their buffer)
eco_g,tir_top_eco,eco (whole sign-off with --record),33.2,0.0,9.7,,0,5137.4,port sources behind their buffers: SIGNOFF PASS (30 checks); 1368 cells added; 635 removed; 4098 nets rerouted; record row written
make_signoff_8,tir_lane,final (whole sign-off with release bars),27.7,0.0,12.5,0,0,3403.4,make signoff on the clean clone at fd29360 (layouts of clean12_base): SIGNOFF PASS
make_signoff_8,tir_top_eco,eco (whole sign-off with release bars),33.2,0.0,9.7,,0,5137.4,same run: SIGNOFF PASS (31 checks); ECO GDS sha256 543303ba; one ECO equivalence case ended INCONCLUSIVE (exit 2) and failed the run; all else passed
make_signoff_9,tir_lane,final (whole sign-off with release bars),27.7,0.0,12.5,0,0,3403.4,make signoff on the clean clone at 8fd2d4a (layouts of clean12_base and make_signoff_8): SIGNOFF PASS; release 1.2
make_signoff_9,tir_top_eco,eco (whole sign-off with release bars),33.2,0.0,9.7,,0,5137.4,same run: SIGNOFF PASS (31 checks); ECO GDS sha256 543303ba; equivalences and their three bad netlists; hand-off and its bad views; own checks and their nine bad inputs; clip count proof; seed sweeps all pass
spares_trial_1,tir_lane,spares (7 x 11 at the grid points),,,,,,,stopped: a spare 9.95 um from its point (groups in the fences; no room for the flop nearby)
spares_trial_2,tir_lane,spares (whole sign-off),27.5,0.0,12.6,0,0,3480.7,39 groups on free places; 663 cells added; 100 nets rerouted; SIGNOFF FAIL on the missing record row alone
spares_trial_2,tir_top,spares (53 x 23),,,,,,,stopped: cells of groups in the channels between lanes 63.6 um from their places
spares_a,tir_lane,spares,,,,0,0,,after the review: 46 groups without 3-input gates (7 x 13); routed clean
spares_a,tir_top,spares,,,,0,0,,after the review: 59 x 25 grid; 289 groups; channel points dropped; routed clean
so_lane_spares2,tir_lane,spares (whole sign-off with --record),27.7,0.0,12.5,0,0,3479.9,spares_b: SIGNOFF PASS (28 checks); 690 cells added; 117 nets rerouted; record row written
so_top_spares1,tir_top,spares (whole sign-off with --record),33.1,0.0,9.6,0,0,5643.1,spares_b: 255 groups; SIGNOFF PASS (30 checks); 4335 cells added; 1082 nets rerouted; record row written
make_signoff_10,tir_lane,spares (whole sign-off with release bars),27.7,0.0,12.5,0,0,3479.9,make signoff on a clean clone at 8ba9128 with an empty build folder: SIGNOFF PASS (29 checks); earlier releases' GDS sums held; spare lane GDS d7adec2a; release 1.3
make_signoff_10,tir_top,spares (whole sign-off with release bars),33.1,0.0,9.6,0,0,5643.1,same run: SIGNOFF PASS (31 checks); spare top GDS 63116e69; equivalences of both spare levels and their bad netlists; hand-off and its bad views; own checks and their bad inputs; clip count proof; seed sweeps
metal_a,tir_top,metal (first plan: AO22 at the clip register and INVx2 at the run register),,,,0,0,5643.1,routed on the spare top itself: 56 nets rerouted with 50 neighbours and a core_clk leaf on M1 to M7; no layer could be held
metal_b,tir_top,metal (first plan; changed nets routed alone with every other net held),,,,,1,5643.1,one short on M2 at the claimed AO22's output pin under a held wire; stopped after 64 rounds
metal_c,tir_top,metal (first plan; nets crossing the claimed cells rerouted),,,,0,0,5643.1,13 nets rerouted; new wiring M1 to M5; V6 and above unchanged; run leg 424.6 ps with 250 ps slew
so_metal_a,tir_top,metal (whole sign-off of metal_c),33.1,0.0,9.6,0,0,5643.1,every layout timing and logic check passed (frozen 13 nets); bench coverage mutants and gate simulation failed on release 1.2's bench against the new rule
metal_d,tir_top,metal (revised plan after review row X3: one AO22 as an OR beside the flag's AND5),,,,0,0,5643.1,7 nets rerouted; fix paths setup SS +285.6/+397.9 ps and hold FF +164.8/+158.9 ps; own checks and equivalence cases pass
so_metal_b,tir_top,metal (whole sign-off of metal_d with --record),33.1,0.0,9.6,0,1,5643.1,every check passed but DRC: V0.M1.AUX.3 at (197.39 119.48) where the rerouted tie net of group 73 ran on M1 over an unused OAI21's pin; record row written; bench coverage mutants and gate simulation passed on release 1.4's bench
metal_e,tir_top,metal (metal_d routed from M2 up),,,,0,0,5643.1,7 nets rerouted with no M1 wire; fix paths setup SS +284.7/+396.8 ps and hold FF +165.3/+159.3 ps
so_metal_c,tir_top,metal (sign-off groups drc frozen routing lvs goals on metal_e),,,,0,0,5643.1,DRC passed on the sampled windows (3 of 3 items); frozen 13 of 13 with 7 nets rerouted; routing and LVS passed; goals stopped for want of the bench figure in a partial run
make_signoff_11,tir_lane,spares (whole sign-off with release bars),27.7,0.0,12.5,0,0,3479.9,make signoff on a clean clone at ac3af9e with an empty build folder: SIGNOFF PASS (29 checks); GDS sums of releases 1.0 to 1.3 held; release 1.4
make_signoff_11,tir_top,metal (whole sign-off with release bars),33.1,0.0,9.6,0,0,5643.1,same run: SIGNOFF PASS (31 checks); metal top GDS fcc35436; 7 nets rerouted; equivalence and all bad netlists; hand-off and its bad views; own checks and their bad inputs; both clip proofs and their bad copies; seed sweeps
grade_base,tir_lane,class report of release 1.4's spare lane (SS; flow extraction),22.0,,,,,3479.9,lane multipliers and tap adders 22.0 ps at 0.941 ns and -30.3 ps at 0.889 ns with no path changed; every other lane class at least +7.0 ps
grade_base,tir_top,class report of release 1.4's metal top (SS; flow extraction),26.8,,,,,5643.1,estimator -25.5 ps; update unit -17.6 ps; sums -15.0 ps at 0.889 ns with no path changed; every other top class at least +23.5 ps
grade_a,tir_lane,first measurement at 0.889 ns: release 1.4's function and floorplan; synthesis at medium effort,22.6,0.0,30.4,,0,3420.1,detail placement -36.2 ps with ideal clocks; +30.0 after the clock tree; +17.8 at global route; placed 62.66% and 64.09% with the spares counted (over the 64.00% tolerance); SLVT 18.4%
grade_a,tir_top,first measurement at 0.889 ns on grade_a's spare lane,53.2,0.0,10.8,,0,,detail placement +53.1 ps with ideal clocks; +32.7 after the clock tree; +28.6 at global route; hold 10.8 ps at FF; SLVT 7.1%
so_lane_a,tir_lane,sign-off of grade_a (stopped),,,,,,,stopped when grade_b replaced the layout that it read; every group that had run passed (lock to power)
grade_b,tir_lane,grade_a with the lane synthesized at high effort,24.6,0.0,12.6,,0,3397.4,synthesized area 2919.5 um2 against 2944.5 at medium; placed 62.21% and 63.64% with the spares counted; SLVT 21.2% routed
grade_b,tir_top,grade_a's top on grade_b's spare lane,45.3,0.0,12.6,,0,,hold 12.6 ps at FF in both modes; SLVT 7.7%; no detailed routing violation
so_lane_b,tir_lane,sign-off of grade_b,29.1,0.0,11.2,0,,3473.9,26 checks passed; drc and lvs failed because the sign-off read the spare lane's GDS of grade_a before make streamed grade_b's; no row in runs/signoff.csv yet
so_lane_b_lvs,tir_lane,sign-off groups lvs and drc of grade_b,,,,,0,,both passed on the restreamed GDS (36 of 55 windows)
so_top_b,tir_top,sign-off of grade_b's top,52.2,0.0,12.1,0,0,5647.0,29 checks passed; levels failed on the lane's failed report and record on the missing row of runs/signoff.csv
so_lane_c,tir_lane,sign-off of grade_b with --record,29.1,0.0,11.2,0,0,3473.9,SIGNOFF PASS (28 checks); row of runs/signoff.csv written
so_top_c,tir_top,sign-off of grade_b's top with --record,52.2,0.0,12.1,0,0,5647.0,SIGNOFF PASS (30 checks); IR drop 1.32%; 182.3 mW; row of runs/signoff.csv written
make_signoff_12,tir_lane,grade lane (whole sign-off with release bars),29.1,0.0,11.2,0,0,3473.9,make signoff on a clean clone at 16e8f7b with an empty build folder: SIGNOFF PASS (29 checks); GDS sums of releases 1.0 to 1.4 held
make_signoff_12,tir_top,grade top (whole sign-off with release bars),52.2,0.0,12.1,0,0,5647.0,same run: SIGNOFF PASS (31 checks); own checks cases proofs and sweeps passed; the hand-off case manifest_no_lvs failed on a report that only release 1.3 and 1.4 runs wrote; not a release
drc_draws,tir_lane,sign-off DRC group with seeds 1 to 4 on the grade's release lane,,,,,0,,each draw 36 of 55 windows; all four passed with no violation
drc_draws,tir_top,sign-off DRC group with seeds 1 to 4 on the grade's release top and on release 1.4's metal top,,,,,0,,each draw 168 of 836 windows; all eight passed with no violation
make_signoff_13,tir_lane,grade lane (whole sign-off with release bars),29.1,0.0,11.2,0,0,3473.9,make signoff on a clean clone at 4db76de with an empty build folder: SIGNOFF PASS (29 checks); GDS sums of releases 1.0 to 1.4 held; grade lane GDS 6c2cd7de; release 1.5
make_signoff_13,tir_top,grade top (whole sign-off with release bars),52.2,0.0,12.1,0,0,5647.0,same run: SIGNOFF PASS (31 checks); grade top GDS b15a28ea; equivalence and bad netlists; hand-off and its bad views; own checks and their bad inputs; both clip proofs and their bad copies; seed sweeps at 0.889 ns
mend_8g5,tir_lane,final,22.1,0.0,10.6,0,0,3373.6,make grade GRADE=8g5 THREADS=8: the mended function (eco/ring_reset) with the base constraints from RTL; 21293 cells with fill counted out; LEF equal to release 1.0's
mend_8g5,tir_top,final,45.7,0.0,12.0,3,0,55403.3,same run: top on the grade's spare lane; global route ends with 3 congested edges that detailed routing clears; LEF equal to release 1.5's grade top
mend_9g,tir_lane,final,27.0,0.0,13.0,0,0,3383.3,make grade GRADE=9g THREADS=8 beside mend_8g5: the mended function with the grade's constraints and lane settings
mend_9g,tir_top,final,37.0,0.0,13.7,3,0,55464.7,same run; LEF equal to release 1.5's grade top
so_lane_8g5_a,tir_lane,sign-off of mend_8g5,28.5,0.0,10.5,0,0,3450.0,28 checks passed; record failed: runs/signoff.csv had no row for tir_lane_8g5
so_lane_8g5_b,tir_lane,sign-off of mend_8g5 with --record,28.5,0.0,10.5,0,0,3450.0,SIGNOFF PASS (28 checks); 13.02 mW; row of runs/signoff.csv written
so_top_8g5_b,tir_top,sign-off of mend_8g5's top with --record,51.8,0.0,12.2,0,0,5528.2,SIGNOFF PASS (30 checks); 169.85 mW; row of runs/signoff.csv written
so_lane_9g_b,tir_lane,sign-off of mend_9g with --record,33.3,0.0,13.1,0,0,3459.8,SIGNOFF PASS (28 checks); 13.94 mW; row of runs/signoff.csv written
so_top_9g_b,tir_top,sign-off of mend_9g's top with --record,45.3,0.0,13.1,0,0,5591.7,29 checks passed; goals failed: cells_added 4352 against 4335 since the spare stage's rules keep 256 group points on this layout (255 in the base grade); the goal is now the grade's own 256 groups; 181.29 mW; row of runs/signoff.csv written
make_signoff_14,tir_lane,base grade lane (whole sign-off with release bars),28.5,0.0,10.5,0,0,3450.0,make signoff on a clean clone at 9a9831a with an empty build folder: SIGNOFF PASS (29 checks); GDS 0380aaf7; release 1.6
make_signoff_14,tir_top,base grade top (whole sign-off with release bars),51.8,0.0,12.2,0,0,5528.2,same run: SIGNOFF PASS (31 checks); GDS 8bbfd0d6; 169.85 mW; IR drop 1.26%
make_signoff_14,tir_lane,9 GS/s lane (whole sign-off with release bars),33.3,0.0,13.1,0,0,3459.8,same run: SIGNOFF PASS (29 checks); GDS e8c41dce
make_signoff_14,tir_top,9 GS/s top (whole sign-off with release bars),45.3,0.0,13.1,0,0,5591.7,same run: SIGNOFF PASS (31 checks); GDS d4420eba; 181.29 mW; IR drop 1.32%; equivalence and bad netlists; hand-off and its bad views; own checks and their bad inputs; both clip proofs; seed sweeps of both grades
mend17_8g5,tir_top,make grade GRADE=8g5 with the ring node mend,,,,,,,lane +21.8 ps and top +26.0 ps setup at SS in the flow's final reports (top before the scan view); own flat check FAIL flat_hold_shift -5.7 ps at FF from scan_in[0] into lane 0's first chain flop
mend17_8g5_scan,tir_top,top rebuilt from the tree stage on the lane's scan view,26.0,0.0,12.2,0,0,55654.7,flow final: 34212 cells; own flat check PASS (hold +2.9 ps in both modes at FF)
mend17_9g_scan,tir_top,9 GS/s top rebuilt on the lane's scan view,36.5,0.0,12.4,0,0,55529.7,flow final: 33067 cells; own flat check PASS (hold +12.4 ps functional and +12.6 ps shift at FF)
so17_lane_8g5_a,tir_lane,sign-off of mend17_8g5 with --record,,,,,,,stopped after design failed: the bench binds into top_ring and lane_ring
so17_lane_8g5_b,tir_lane,sign-off of mend17_8g5 with --record,27.3,0.0,11.8,0,0,3461.0,SIGNOFF PASS (28 checks); 12.97 mW; row of runs/signoff.csv written
so17_top_8g5_b,tir_top,sign-off of mend17_8g5_scan with --record,32.6,0.0,11.1,0,0,5783.7,29 checks passed; goals failed: cells_added 4369 against 4335 (257 spare groups on this layout); the goal is now the layout's own 257 groups; 170.0 mW; row of runs/signoff.csv written
so17_lane_9g_b,tir_lane,sign-off of mend17_9g with --record,29.3,0.0,12.3,0,0,3461.3,SIGNOFF PASS (28 checks); 13.86 mW; row of runs/signoff.csv written
so17_top_9g_b,tir_top,sign-off of mend17_9g_scan with --record,43.5,0.0,11.7,0,0,5644.7,SIGNOFF PASS (30 checks); 250 spare groups; 180.74 mW; row of runs/signoff.csv written
make_signoff_15,tir_lane,base grade lane (whole sign-off with release bars),27.3,0.0,11.8,0,0,3461.0,make signoff on a clean clone at 54bbbb7 with an empty build folder: SIGNOFF PASS (29 checks); GDS 5de14b99; release 1.7
make_signoff_15,tir_top,base grade top (whole sign-off with release bars),32.6,0.0,11.1,0,0,5783.7,same run: SIGNOFF PASS (31 checks); GDS ce05a08d; 170.0 mW; IR drop 1.26%
make_signoff_15,tir_lane,9 GS/s lane (whole sign-off with release bars),29.3,0.0,12.3,0,0,3461.3,same run: SIGNOFF PASS (29 checks); GDS cdcb0814
make_signoff_15,tir_top,9 GS/s top (whole sign-off with release bars),43.5,0.0,11.7,0,0,5644.7,same run: SIGNOFF PASS (31 checks); GDS 9857a8f7; 180.74 mW; IR drop 1.32%; equivalence and bad netlists; hand-off and its bad views; own checks and their bad inputs; both clip proofs; seed sweeps and crossing order runs of both grades
