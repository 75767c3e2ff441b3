name,figure,value
tir_lane,bench_cycles,48350
tir_lane,bench_samples_per_cycle,8
tir_lane,cell_area_um2,3403.39
tir_lane,core_area_um2,5353.78
tir_lane,die_area_um2,5525.12
tir_lane,excepted_endpoints,470
tir_lane,exceptions,24
tir_lane,hold_slack_ns,0.012538
tir_lane,max_delays_ns,1.47
tir_lane,period_ns,0.941176
tir_lane,power_mw,13.1484
tir_lane,setup_slack_ns,0.027665
tir_lane,synth_cells,19535
tir_lane,timed_endpoints,15930
tir_lane,wire_length_um,107675
tir_lane_8g5,bench_cycles,51411
tir_lane_8g5,bench_samples_per_cycle,8
tir_lane_8g5,cell_area_um2,3461.03
tir_lane_8g5,core_area_um2,5353.78
tir_lane_8g5,die_area_um2,5525.12
tir_lane_8g5,excepted_endpoints,470
tir_lane_8g5,exceptions,24
tir_lane_8g5,hold_slack_ns,0.011848
tir_lane_8g5,max_delays_ns,1.47
tir_lane_8g5,period_ns,0.941176
tir_lane_8g5,power_mw,12.9663
tir_lane_8g5,setup_slack_ns,0.027307
tir_lane_8g5,synth_cells,19365
tir_lane_8g5,timed_endpoints,15934
tir_lane_8g5,wire_length_um,110238
tir_lane_9g,bench_cycles,53990
tir_lane_9g,bench_samples_per_cycle,8
tir_lane_9g,cell_area_um2,3461.28
tir_lane_9g,core_area_um2,5353.78
tir_lane_9g,die_area_um2,5525.12
tir_lane_9g,excepted_endpoints,470
tir_lane_9g,exceptions,24
tir_lane_9g,hold_slack_ns,0.012321
tir_lane_9g,max_delays_ns,1.47
tir_lane_9g,period_ns,0.888889
tir_lane_9g,power_mw,13.8633
tir_lane_9g,setup_slack_ns,0.029283
tir_lane_9g,synth_cells,19466
tir_lane_9g,timed_endpoints,15934
tir_lane_9g,wire_length_um,112775
tir_lane_spares,bench_cycles,48350
tir_lane_spares,bench_samples_per_cycle,8
tir_lane_spares,cell_area_um2,3479.85
tir_lane_spares,core_area_um2,5353.78
tir_lane_spares,die_area_um2,5525.12
tir_lane_spares,excepted_endpoints,470
tir_lane_spares,exceptions,24
tir_lane_spares,hold_slack_ns,0.012547
tir_lane_spares,max_delays_ns,1.47
tir_lane_spares,period_ns,0.941176
tir_lane_spares,power_mw,13.1497
tir_lane_spares,setup_slack_ns,0.027683
tir_lane_spares,synth_cells,19535
tir_lane_spares,timed_endpoints,15930
tir_lane_spares,wire_length_um,108125
tir_top,bench_cycles,48350
tir_top,bench_samples_per_cycle,8
tir_top,cell_area_um2,5062.18
tir_top,core_area_um2,78533.2
tir_top,die_area_um2,79793
tir_top,excepted_endpoints,508
tir_top,exceptions,24
tir_top,hold_slack_ns,0.003027
tir_top,max_delays_ns,1.47
tir_top,period_ns,0.941176
tir_top,power_mw,170.673
tir_top,setup_slack_ns,0.044122
tir_top,synth_cells,22687
tir_top,timed_endpoints,33242
tir_top,wire_length_um,487098
tir_top_8g5,bench_cycles,51411
tir_top_8g5,bench_samples_per_cycle,8
tir_top_8g5,cell_area_um2,5783.65
tir_top_8g5,core_area_um2,78533.2
tir_top_8g5,die_area_um2,79793
tir_top_8g5,excepted_endpoints,508
tir_top_8g5,exceptions,24
tir_top_8g5,hold_slack_ns,0.011071
tir_top_8g5,max_delays_ns,1.47
tir_top_8g5,period_ns,0.941176
tir_top_8g5,power_mw,170.001
tir_top_8g5,setup_slack_ns,0.032634
tir_top_8g5,synth_cells,22612
tir_top_8g5,timed_endpoints,33418
tir_top_8g5,wire_length_um,498654
tir_top_9g,bench_cycles,53990
tir_top_9g,bench_samples_per_cycle,8
tir_top_9g,cell_area_um2,5644.71
tir_top_9g,core_area_um2,78533.2
tir_top_9g,die_area_um2,79793
tir_top_9g,excepted_endpoints,508
tir_top_9g,exceptions,24
tir_top_9g,hold_slack_ns,0.011737
tir_top_9g,max_delays_ns,1.47
tir_top_9g,period_ns,0.888889
tir_top_9g,power_mw,180.741
tir_top_9g,setup_slack_ns,0.043516
tir_top_9g,synth_cells,22872
tir_top_9g,timed_endpoints,33418
tir_top_9g,wire_length_um,494711
tir_top_eco,bench_cycles,51411
tir_top_eco,bench_samples_per_cycle,8
tir_top_eco,cell_area_um2,5137.42
tir_top_eco,core_area_um2,78533.2
tir_top_eco,die_area_um2,79793
tir_top_eco,excepted_endpoints,508
tir_top_eco,exceptions,24
tir_top_eco,hold_slack_ns,0.009733
tir_top_eco,max_delays_ns,1.47
tir_top_eco,period_ns,0.941176
tir_top_eco,power_mw,170.818
tir_top_eco,setup_slack_ns,0.033169
tir_top_eco,synth_cells,22694
tir_top_eco,timed_endpoints,33414
tir_top_eco,wire_length_um,515548
tir_top_metal,bench_cycles,51411
tir_top_metal,bench_samples_per_cycle,8
tir_top_metal,cell_area_um2,5643.06
tir_top_metal,core_area_um2,78533.2
tir_top_metal,die_area_um2,79793
tir_top_metal,excepted_endpoints,508
tir_top_metal,exceptions,24
tir_top_metal,hold_slack_ns,0.009576
tir_top_metal,max_delays_ns,1.47
tir_top_metal,period_ns,0.941176
tir_top_metal,power_mw,170.838
tir_top_metal,setup_slack_ns,0.033072
tir_top_metal,synth_cells,22553
tir_top_metal,timed_endpoints,33414
tir_top_metal,wire_length_um,518211
tir_top_spares,bench_cycles,51411
tir_top_spares,bench_samples_per_cycle,8
tir_top_spares,cell_area_um2,5643.06
tir_top_spares,core_area_um2,78533.2
tir_top_spares,die_area_um2,79793
tir_top_spares,excepted_endpoints,508
tir_top_spares,exceptions,24
tir_top_spares,hold_slack_ns,0.009631
tir_top_spares,max_delays_ns,1.47
tir_top_spares,period_ns,0.941176
tir_top_spares,power_mw,170.837
tir_top_spares,setup_slack_ns,0.033072
tir_top_spares,synth_cells,22694
tir_top_spares,timed_endpoints,33414
tir_top_spares,wire_length_um,518197
