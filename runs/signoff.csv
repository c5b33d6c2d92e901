name,figure,value
pepino_qpv,bench_cycles,16264
pepino_qpv,bench_latency_cycles,34
pepino_qpv,bench_latency_spread_cycles,0
pepino_qpv,bench_line_rate_pct,100
pepino_qpv,bench_ring_delay_cycles,8
pepino_qpv,cell_area_um2,3537.27
pepino_qpv,core_area_um2,76106.4
pepino_qpv,die_area_um2,78684.2
pepino_qpv,excepted_endpoints,2716
pepino_qpv,exceptions,14
pepino_qpv,hold_slack_ns,0.013021
pepino_qpv,latency_runs_differ,0
pepino_qpv,max_delays_ns,0.8
pepino_qpv,period_ns,0.8
pepino_qpv,power_mw,164.542
pepino_qpv,setup_slack_ns,0.024493
pepino_qpv,synth_cells,15378
pepino_qpv,timed_endpoints,36756
pepino_qpv,wire_length_um,696239
pepino_qpv_eco,bench_cycles,16264
pepino_qpv_eco,bench_latency_cycles,34
pepino_qpv_eco,bench_latency_spread_cycles,0
pepino_qpv_eco,bench_line_rate_pct,100
pepino_qpv_eco,bench_ring_delay_cycles,8
pepino_qpv_eco,cell_area_um2,3470.43
pepino_qpv_eco,core_area_um2,75311.8
pepino_qpv_eco,die_area_um2,77945.7
pepino_qpv_eco,excepted_endpoints,2672
pepino_qpv_eco,exceptions,13
pepino_qpv_eco,hold_slack_ns,0.013861
pepino_qpv_eco,latency_runs_differ,0
pepino_qpv_eco,max_delays_ns,1
pepino_qpv_eco,period_ns,1
pepino_qpv_eco,power_mw,141.562
pepino_qpv_eco,setup_slack_ns,0.044414
pepino_qpv_eco,synth_cells,15285
pepino_qpv_eco,timed_endpoints,36658
pepino_qpv_eco,wire_length_um,673385
qpv_budget,bench_cycles,16264
qpv_budget,bench_latency_cycles,34
qpv_budget,bench_latency_spread_cycles,0
qpv_budget,bench_line_rate_pct,100
qpv_budget,bench_ring_delay_cycles,8
qpv_budget,cell_area_um2,4221.55
qpv_budget,core_area_um2,14438.8
qpv_budget,die_area_um2,14975.3
qpv_budget,excepted_endpoints,0
qpv_budget,exceptions,4
qpv_budget,hold_slack_ns,0.008598
qpv_budget,period_ns,0.8
qpv_budget,power_mw,43.4541
qpv_budget,setup_slack_ns,0.025401
qpv_budget,synth_cells,24666
qpv_budget,timed_endpoints,17100
qpv_budget,wire_length_um,376358
qpv_lane,bench_cycles,16264
qpv_lane,bench_latency_cycles,34
qpv_lane,bench_latency_spread_cycles,0
qpv_lane,bench_line_rate_pct,100
qpv_lane,bench_ring_delay_cycles,8
qpv_lane,cell_area_um2,4981.77
qpv_lane,core_area_um2,7615.72
qpv_lane,die_area_um2,8006.34
qpv_lane,excepted_endpoints,0
qpv_lane,exceptions,4
qpv_lane,hold_slack_ns,0.008967
qpv_lane,period_ns,0.8
qpv_lane,power_mw,5.34504
qpv_lane,setup_slack_ns,0.029846
qpv_lane,synth_cells,25475
qpv_lane,timed_endpoints,22960
qpv_lane,wire_length_um,266407
