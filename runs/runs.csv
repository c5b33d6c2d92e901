run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,record
lane-r1,b9185c9,qpv_lane,signoff,0.0269,0,0.0058,0,0,5067.0,33377,runs/qpv_lane_route.rst
pepino_qpv_place0,bd57c19,pepino_qpv,place,-0.1145,-0.1795,,,,3965,,runs/pepino_qpv_first_layout.rst
pepino_qpv_place1,d9822d4,pepino_qpv,place,0.1319,0,,,,3966,,runs/pepino_qpv_first_layout.rst
pepino_qpv_cts1,d9822d4,pepino_qpv,cts,-0.1717,-124.95,0.0101,,,3766,,runs/pepino_qpv_first_layout.rst
pepino_qpv_cts2,c6d9671,pepino_qpv,cts,0.0724,0,0.0102,,,,,runs/pepino_qpv_first_layout.rst
pepino_qpv_eco1,f0f0ff4,pepino_qpv,eco,0.1227,0,0.0135,0,0,3986,30439,runs/pepino_qpv_first_layout.rst
pepino_qpv_eco5,5c6b3ae,pepino_qpv,eco,0.0935,0,0.0138,0,0,3996,30929,runs/pepino_qpv_first_layout.rst
pepino_qpv_checks3,5c6b3ae,pepino_qpv,signoff slack clocks electrical,0.1066,0,0.0134,,,,,runs/pepino_qpv_first_layout.rst
lane-r2,b9185c9-dirty,qpv_lane,eco,0.0101,0,-0.0016,0,0,,,runs/qpv_lane_ports.rst
lane-r3,5ff35b3,qpv_lane,signoff slack electrical,0.0200,0,0.0081,0,0,,33866,runs/qpv_lane_hold.rst
lane-r5,bba3df2,qpv_lane,signoff,0.0377,0,0.0097,0,0,4922.6,32760,runs/qpv_lane_hold.rst
budget-cts1,bd57c19,qpv_budget,cts,0.0146,0,0.0100,,,,,runs/qpv_budget_clock.rst
budget-cts3,d24bdc5,qpv_budget,cts,0.0268,0,0.0100,,,,,runs/qpv_budget_clock.rst
budget-route1,d24bdc5,qpv_budget,route,0.0276,0,0.0107,0,2746,,,runs/qpv_budget_routing.rst
budget-route2,b32611f,qpv_budget,route,0.0161,0,0.0121,0,24,,,runs/qpv_budget_routing.rst
budget-eco1,b42ae49,qpv_budget,eco,0.0259,0,0.0124,0,0,,,runs/qpv_budget_routing.rst
budget-signoff1,b42ae49,qpv_budget,signoff,0.032253,0,0.002319,0,0,4083.62,29878,runs/qpv_budget_signoff.rst
budget-route5,ff4656c,qpv_budget,route,0.0196,0,0.0101,0,38,,,runs/qpv_budget_routing.rst
budget-check2,42fd177,qpv_budget,signoff,,,,,,,,runs/qpv_budget_signoff.rst
budget-check3,4a5a896,qpv_budget,signoff,,,,,,,,runs/qpv_budget_signoff.rst
budget-route9,4a5a896,qpv_budget,route,0.0221,0,0.0104,0,0,,,runs/qpv_budget_routing.rst
budget-signoff3,f325f98,qpv_budget,signoff,0.032347,0,0.01331,0,0,4447.69,33522,runs/qpv_budget_signoff.rst
budget-route12,f325f98,qpv_budget,route,0.0133,0,0.0110,0,369,,,runs/qpv_budget_routing.rst
budget-route14,6db5c5a,qpv_budget,route,0.0260,0,0.0100,0,0,,,runs/qpv_budget_routing.rst
budget-signoff4,6db5c5a,qpv_budget,signoff,0.039678,0,0.008454,0,0,4333.69,32336,runs/qpv_budget_signoff.rst
pepino_qpv_full2,e077021,pepino_qpv,signoff,0.1412,0,0.0126,0,0,3960,,runs/pepino_qpv_power_grid.rst
pepino_qpv_ir6,b0355a3,pepino_qpv,signoff ir,,,,,,,,runs/pepino_qpv_power_grid.rst
pepino_qpv_full3,b0355a3,pepino_qpv,signoff,0.0779,0,0.0009,0,0,3990,,runs/pepino_qpv_power_grid.rst
lane-r6,e63ef02,qpv_lane,signoff,0.03774,0,0.009718,0,0,4922.6,32760,runs/pepino_qpv_closure.rst
budget-signoff5,e63ef02,qpv_budget,signoff,0.028204,0,0.01156,0,0,4478.4,33610,runs/pepino_qpv_closure.rst
top_ir1,e63ef02,pepino_qpv,signoff power ir,,,,,,,,runs/pepino_qpv_closure.rst
pepino_qpv_full4,5a42639,pepino_qpv,signoff,0.115851,0,0.012109,0,0,3912.7,29767,runs/pepino_qpv_closure.rst
lane-clean,de55f4c,qpv_lane,signoff,0.03774,0,0.009718,0,0,4922.6,32760,runs/pepino_qpv_closure.rst
budget-clean,de55f4c,qpv_budget,signoff,0.028204,0,0.01156,0,0,4478.4,33610,runs/pepino_qpv_closure.rst
top-clean,de55f4c,pepino_qpv,signoff,0.115851,0,0.012109,0,0,3912.7,29767,runs/pepino_qpv_closure.rst
lane-release,de55f4c,qpv_lane,signoff release,0.03774,0,0.009718,0,0,4922.6,32760,runs/pepino_qpv_closure.rst
budget-release,de55f4c,qpv_budget,signoff release,0.028204,0,0.01156,0,0,4478.4,33610,runs/pepino_qpv_closure.rst
top-release,de55f4c,pepino_qpv,signoff release,0.115851,0,0.012109,0,0,3912.7,29767,runs/pepino_qpv_closure.rst
lane_r11,f1b4941,qpv_lane,signoff,0.035355,0,0.007711,0,0,4825.2,30485,runs/area_recovery.rst
budget_r11,7b55455,qpv_budget,signoff,0.040018,0,0.013359,0,0,3852.8,26956,runs/area_recovery.rst
lane-rec11a,5399f15,qpv_lane,signoff,0.032328,0,0.008625,0,0,4824.4,30484,runs/area_recovery.rst
budget-rec11a,5399f15,qpv_budget,signoff (failed rebuilt),0.040018,0,0.013359,0,0,3852.8,26956,runs/area_recovery.rst
top-rec11a,5399f15,pepino_qpv,signoff (failed slack electrical rebuilt levels),-0.28902,,0.010012,0,0,3374.9,20381,runs/area_recovery.rst
lane-rec11,be3521f,qpv_lane,signoff,0.032328,0,0.008625,0,0,4824.4,30484,runs/area_recovery.rst
budget-rec11,be3521f,qpv_budget,signoff,0.040018,0,0.013359,0,0,3852.8,26956,runs/area_recovery.rst
top-rec11,be3521f,pepino_qpv,signoff,0.08156,0,0.010856,0,0,3509.5,21948,runs/area_recovery.rst
lane-rel11,be3521f,qpv_lane,signoff release,0.032328,0,0.008625,0,0,4824.4,30484,runs/area_recovery.rst
budget-rel11,be3521f,qpv_budget,signoff release,0.040018,0,0.013359,0,0,3852.8,26956,runs/area_recovery.rst
top-x11,36a4b2f,pepino_qpv,signoff (trial build; failed levels record),0.080876,0,0.012611,0,0,3399.0,20282,runs/area_recovery.rst
lane-rec11b,36a4b2f,qpv_lane,signoff,0.032328,0,0.008625,0,0,4824.4,30484,runs/area_recovery.rst
budget-rec11b,36a4b2f,qpv_budget,signoff,0.040018,0,0.013359,0,0,3852.8,26956,runs/area_recovery.rst
top-rec11b,36a4b2f,pepino_qpv,signoff,0.080876,0,0.012611,0,0,3399.0,20282,runs/area_recovery.rst
lane-rel11b,36a4b2f,qpv_lane,signoff release,0.032328,0,0.008625,0,0,4824.4,30484,runs/area_recovery.rst
budget-rel11b,36a4b2f,qpv_budget,signoff release,0.040018,0,0.013359,0,0,3852.8,26956,runs/area_recovery.rst
top-rel11b,36a4b2f,pepino_qpv,signoff release,0.080876,0,0.012611,0,0,3399.0,20282,runs/area_recovery.rst
lane-x12,fb10962,qpv_lane,signoff (trial build; failed record),0.035447,0,0.011153,0,0,4851.1,30724,runs/release12.rst
budget-x12,e71da85,qpv_budget,signoff (trial build; failed rebuilt record),0.039226,0,0.010797,0,0,3924.0,27708,runs/release12.rst
top-x12a,c303389,pepino_qpv,signoff (trial build; failed at the SPEF of the tie names),,,,0,0,3444.5,20343,runs/release12.rst
top-x12b,8661d4d,pepino_qpv,signoff timing power ir (trial build),0.044967,0,0.009851,0,0,3444.5,20343,runs/release12.rst
lane-rec12a,8661d4d,qpv_lane,signoff,0.035447,0,0.011153,0,0,4851.1,30724,runs/release12.rst
budget-rec12a,8661d4d,qpv_budget,signoff,0.039226,0,0.010797,0,0,3924.0,27708,runs/release12.rst
top-rec12a,8661d4d,pepino_qpv,signoff (flat hold -1.8 ps failed in make signoff),0.044967,0,0.009851,0,0,3444.5,20343,runs/release12.rst
lane-rel12,8661d4d,qpv_lane,signoff release,0.035447,0,0.011153,0,0,4851.1,30724,runs/release12.rst
budget-rel12,8661d4d,qpv_budget,signoff release,0.039226,0,0.010797,0,0,3924.0,27708,runs/release12.rst
lane-rec12,a8ba48e,qpv_lane,signoff,0.035447,0,0.011153,0,0,4851.1,30724,runs/release12.rst
budget-rec12,a8ba48e,qpv_budget,signoff,0.039226,0,0.010797,0,0,3924.0,27708,runs/release12.rst
top-rec12,a8ba48e,pepino_qpv,signoff,0.044967,0,0.013861,0,0,3470.4,20690,runs/release12.rst
top-rel12,a8ba48e,pepino_qpv,signoff release,0.044967,0,0.013861,0,0,3470.4,20690,runs/release12.rst
lane-rec13,6da3f92,qpv_lane,signoff,0.035447,0,0.011153,0,0,4851.1,30724,runs/release13.rst
budget-rec13,6da3f92,qpv_budget,signoff,0.039226,0,0.010797,0,0,3924.0,27708,runs/release13.rst
top-eco-rec13a,6da3f92,pepino_qpv_eco,signoff (slew 325 ps on the shadow's far loads failed),0.044414,0,0.013861,0,0,3470.4,20690,runs/release13.rst
lane-rel13,5eeba51,qpv_lane,signoff release,0.035447,0,0.011153,0,0,4851.1,30724,runs/release13.rst
budget-rel13,5eeba51,qpv_budget,signoff release,0.039226,0,0.010797,0,0,3924.0,27708,runs/release13.rst
top-eco-rel13,5eeba51,pepino_qpv_eco,signoff release,0.044731,0,0.013861,0,0,3470.4,20690,runs/release13.rst
lane-g0,42d15a2,qpv_lane,eco (1.3 RTL at 0.8 ns),-0.1622,,0.012,,,,,runs/release14.rst
budget-g0,42d15a2,qpv_budget,eco (1.3 RTL at 0.8 ns),-0.0944,,0.0123,,,,,runs/release14.rst
lane-t1,dc63375,qpv_lane,eco (no synthesis margin),-0.0029,-0.0052,0.0121,,,,29791,runs/release14.rst
lane-slvt40,dc63375,qpv_lane,eco (SLVT in synthesis),0.0063,0,0.012,,,,27310,runs/release14.rst
lane-slvt20,dc63375,qpv_lane,"eco (SLVT in synthesis, 20 ps margin)",0.0062,0,0.0121,,,,26976,runs/release14.rst
budget-m40,a69b0f6,qpv_budget,eco (40 ps synthesis margin),-0.0109,-0.0723,0.0123,,,,25866,runs/release14.rst
budget-m30,d0d80bc,qpv_budget,eco (30 ps synthesis margin),0.0031,0,0.0122,,,,25893,runs/release14.rst
budget-m20,d0d80bc,qpv_budget,eco (20 ps synthesis margin),-0.0165,-0.2071,,,,,25820,runs/release14.rst
top-t1,a69b0f6,pepino_qpv,signoff --only clocks slack electrical (port skew 47.3 ps FF),0.0338,,0.0131,,3,,,runs/release14.rst
lane-t2,1ce8ea5,qpv_lane,eco,0.0089,0,0.0121,,,5248.3,34699,runs/release14.rst
budget-t2,1ce8ea5,qpv_budget,eco,0.0056,0,0.0136,,,4454.3,32918,runs/release14.rst
top-t2,1ce8ea5,pepino_qpv,eco,0.0203,0,0.0142,,0,3473.5,20900,runs/release14.rst
lane-rec14,1ce8ea5,qpv_lane,signoff (timing audit timed out; die area goal),0.016049,0,0.011733,0,0,5301,,runs/release14.rst
top-t2-only,1ce8ea5,pepino_qpv,signoff --only slack clocks electrical power,0.019453,0,0.013149,,,,,runs/release14.rst
top-t2-ir,030565c,pepino_qpv,signoff --only ir (1.0809% VDD 1.2266% VSS),,,,,,,,runs/release14.rst
budget-pre14,f5e12dd,qpv_budget,signoff --only (trial t2 of 1ce8ea5; all but function checks and record),0.011801,0,0.012711,0,0,4506.9,33310,runs/release14.rst
top-pre14,2dd5648,pepino_qpv,signoff --only (trial top of 2dd5648; layout and timing checks),0.027034,0,0.013602,0,0,3677.2,,runs/release14.rst
lane-rec14b,2dd5648,qpv_lane,signoff (SIGNOFF OPEN: die area goal pending),0.016049,0,0.011733,0,0,5301,35091,runs/release14.rst
budget-rec14,2dd5648,qpv_budget,signoff (SIGNOFF PASS),0.011801,0,0.012711,0,0,4506.9,33310,runs/release14.rst
lane-pow13,ed26b9e,qpv_lane,signoff --only power (release 1.3 base rebuilt),,,,,,,,runs/release14.rst
budget-pow13,ed26b9e,qpv_budget,signoff --only power (release 1.3 base rebuilt),,,,,,,,runs/release14.rst
top-pow13,ed26b9e,pepino_qpv,signoff --only power (release 1.3 base rebuilt; own power 84.84 mW),,,,,,,,runs/release14.rst
top-rec14,2dd5648,pepino_qpv,signoff (SIGNOFF OPEN: level check reads the lane's OPEN),0.027034,0,0.013602,0,0,3677.2,21684,runs/release14.rst
lane-grid14,3dc7eb9,qpv_lane,signoff --only layout checks (trial lane with the east M5 pair; IR 0.283% VDD 0.299% VSS),0.01692,0,0.011417,0,0,,35877,runs/release14.rst
budget-rel14,2dd5648,qpv_budget,signoff --release (SIGNOFF PASS),0.011801,0,0.012711,0,0,4506.9,33310,runs/release14.rst
top-pre15,106d22c,pepino_qpv,signoff --only slack clocks (clocks FAIL: 67.5 ps of clock slew at TT on the north channel's spare flops),0.012103,0,0.012473,,,,,runs/interface_mends.rst
top-fix15,a129612,pepino_qpv,signoff --only slack clocks electrical (trial top with leaf buffers of their own for far spare modules),0.010894,0,0.012406,,,,,runs/interface_mends.rst
lane-rec15,106d22c,qpv_lane,signoff (SIGNOFF PASS),0.029846,0,0.008967,0,0,4981.8,31396,runs/interface_mends.rst
budget-rec15,106d22c,qpv_budget,signoff (SIGNOFF PASS),0.028336,0,0.01029,0,0,4260.2,30378,runs/interface_mends.rst
top-rec15,106d22c,pepino_qpv,signoff (SIGNOFF PASS; top layout from a129612 put in place during the run),0.010894,0,0.012406,0,0,3547.6,21323,runs/interface_mends.rst
top-rec15b,69458cf,pepino_qpv,signoff (SIGNOFF PASS; top rebuilt from the clock tree on in the build of 106d22c),0.010894,0,0.012406,0,0,3547.6,21323,runs/interface_mends.rst
lane-fn15,f920c3d,qpv_lane,signoff --only lock design bench coverage mutants (28/30 and 17/20),,,,,,,,runs/interface_mends.rst
budget-fn15,f920c3d,qpv_budget,signoff --only lock design bench coverage mutants (30/30 and 18/20),,,,,,,,runs/interface_mends.rst
top-fn15,f920c3d,pepino_qpv,signoff --only lock design bench coverage mutants (29/30 and 19/20),,,,,,,,runs/interface_mends.rst
budget-pre16,964e3ca,qpv_budget,signoff (SIGNOFF FAIL: rebuilt; pin order table of the previous outline),0.023482,0,0.012264,0,0,4206.7,30207,runs/sweep_flood.rst
budget-re16,d471a42,qpv_budget,signoff (SIGNOFF PASS; layout of 964e3ca with the renewed pin table),0.023482,0,0.012264,0,0,4206.7,30207,runs/sweep_flood.rst
top-re16,d471a42,pepino_qpv,signoff (SIGNOFF FAIL: rebuilt; the top's pin order table of the previous outline),0.011063,0,0.01239,0,0,3605.9,22006,runs/sweep_flood.rst
budget-fn16a,8375611,qpv_budget,signoff --only lock design bench coverage mutants (30/30 and 17/20; new survivor 109),,,,,,,,runs/sweep_flood.rst
budget-fn16b,0cd7469,qpv_budget,signoff --only lock design bench coverage mutants (30/30 and 18/20; lines 97.7%: write-state pass-over not reached),,,,,,,,runs/sweep_flood.rst
lane-rec16,4784284,qpv_lane,signoff (SIGNOFF PASS),0.029846,0,0.008967,0,0,4981.8,31396,runs/sweep_flood.rst
budget-rec16,4784284,qpv_budget,signoff (SIGNOFF PASS),0.023482,0,0.012264,0,0,4206.7,30207,runs/sweep_flood.rst
top-rec16,4784284,pepino_qpv,signoff (SIGNOFF PASS),0.011063,0,0.01239,0,0,3605.9,22006,runs/sweep_flood.rst
lane-fn16,917404d,qpv_lane,signoff --only lock design bench coverage mutants (28/30 and 17/20),,,,,,,,runs/sweep_flood.rst
budget-fn16,917404d,qpv_budget,signoff --only lock design bench coverage mutants (30/30 and 18/20),,,,,,,,runs/sweep_flood.rst
top-fn16,917404d,pepino_qpv,signoff --only lock design bench coverage mutants (29/30 and 19/20),,,,,,,,runs/sweep_flood.rst
budget-lay17,2c65a35,qpv_budget,layout (stopped: outline 152.928 x 99.090 um past the die area goal of 15130 um2),,,,,,,,runs/sweep_spaced_flood.rst
lane-pre17,42b2cf9,qpv_lane,signoff (SIGNOFF PASS),0.029846,0,0.008967,0,0,4981.8,31396,runs/sweep_spaced_flood.rst
budget-pre17,42b2cf9,qpv_budget,signoff (SIGNOFF PASS),0.031497,0,0.00949,0,0,4313.1,30699,runs/sweep_spaced_flood.rst
top-pre17,42b2cf9,pepino_qpv,signoff (SIGNOFF FAIL: rebuilt; the top's pin order table from a stand-alone build),0.008041,0,0.012885,0,0,3576.6,21643,runs/sweep_spaced_flood.rst
lane-rec17,3e357ca,qpv_lane,signoff (SIGNOFF PASS),0.029846,0,0.008967,0,0,4981.8,31396,runs/sweep_spaced_flood.rst
budget-rec17,3e357ca,qpv_budget,signoff (SIGNOFF PASS),0.032689,0,0.007986,0,0,4279.1,30304,runs/sweep_spaced_flood.rst
top-rec17,3e357ca,pepino_qpv,signoff (SIGNOFF FAIL: slack and clocks; ingress registers 62 ps early),-0.007466,-0.02628,0.011142,0,0,3554.6,21504,runs/sweep_spaced_flood.rst
top-cts18,d5fd1f7,pepino_qpv,signoff --only slack clocks electrical (top from the clock tree on; 3e357ca's partitions and placement),0.033322,0,0.009043,0,,3565.0,21573,runs/sweep_spaced_flood.rst
lane-rec18,d5fd1f7,qpv_lane,signoff (SIGNOFF PASS),0.029846,0,0.008967,0,0,4981.8,31396,runs/sweep_spaced_flood.rst
budget-rec18,d5fd1f7,qpv_budget,signoff (SIGNOFF PASS),0.032689,0,0.007986,0,0,4279.1,30304,runs/sweep_spaced_flood.rst
top-rec18,d5fd1f7,pepino_qpv,signoff (SIGNOFF PASS),0.033322,0,0.009043,0,0,3565.0,21573,runs/sweep_spaced_flood.rst
budget-syn19a,cd6a091,qpv_budget,synth and floorplan (stopped: core 151.31 x 97.47 um past the die area goal of 15130 um2),-0.0444,,,,,3949,26160,runs/sweep_step_writes.rst
budget-syn19b,b9e684c,qpv_budget,synth and floorplan,-0.0503,,,,,3828,25185,runs/sweep_step_writes.rst
budget-fn19,b16cc02,qpv_budget,signoff --only lock design bench coverage mutants (28/30 and 15/20),,,,,,,,runs/sweep_step_writes.rst
lane-rec19,b16cc02,qpv_lane,signoff (SIGNOFF PASS),0.029846,0,0.008967,0,0,4981.8,31396,runs/sweep_step_writes.rst
budget-rec19,b16cc02,qpv_budget,signoff (SIGNOFF PASS),0.025401,0,0.008598,0,0,4221.6,29925,runs/sweep_step_writes.rst
top-rec19,b16cc02,pepino_qpv,signoff (SIGNOFF PASS),0.024493,0,0.013021,0,0,3537.3,21258,runs/sweep_step_writes.rst
budget-fn19b,e51e27b,qpv_budget,signoff --only lock design bench coverage mutants with the nine flood cases as an extra bench (28/30 and 15/20; the same survivors; the extra bench was not kept),,,,,,,,runs/sweep_step_writes.rst
