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
