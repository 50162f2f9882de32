name,figure,value
pgt_lane,bench_clear_cycles,2047
pgt_lane,bench_sustained_from_ns,1.13877e+06
pgt_lane,bench_sustained_to_ns,1.30214e+06
pgt_lane,cell_area_um2,616727
pgt_lane,core_area_um2,1.13424e+06
pgt_lane,die_area_um2,1.63447e+06
pgt_lane,excepted_endpoints,0
pgt_lane,exceptions,5
pgt_lane,hold_slack_ns,0.095213
pgt_lane,period_ns,8.333
pgt_lane,power_mw,29.6948
pgt_lane,setup_slack_ns,0.463832
pgt_lane,synth_cells,28946
pgt_lane,timed_endpoints,69492
pgt_lane,wire_length_um,1.88426e+06
pgt_lane_spares,bench_clear_cycles,2047
pgt_lane_spares,bench_sustained_from_ns,1.13877e+06
pgt_lane_spares,bench_sustained_to_ns,1.30214e+06
pgt_lane_spares,cell_area_um2,676769
pgt_lane_spares,core_area_um2,1.22082e+06
pgt_lane_spares,die_area_um2,1.72141e+06
pgt_lane_spares,excepted_endpoints,0
pgt_lane_spares,exceptions,5
pgt_lane_spares,hold_slack_ns,0.096184
pgt_lane_spares,period_ns,8.333
pgt_lane_spares,power_mw,31.158
pgt_lane_spares,setup_slack_ns,0.529742
pgt_lane_spares,synth_cells,32993
pgt_lane_spares,timed_endpoints,70229
pgt_lane_spares,wire_length_um,1.93927e+06
pgt_top,bench_clear_cycles,2047
pgt_top,bench_sustained_from_ns,1.13877e+06
pgt_top,bench_sustained_to_ns,1.30214e+06
pgt_top,cell_area_um2,632260
pgt_top,core_area_um2,7.80759e+06
pgt_top,die_area_um2,7.87353e+06
pgt_top,excepted_endpoints,19880
pgt_top,exceptions,16
pgt_top,hold_slack_ns,0.141636
pgt_top,max_delays_ns,8.333
pgt_top,multicycles,9
pgt_top,period_ns,8.333
pgt_top,power_mw,137.597
pgt_top,setup_slack_ns,0.64446
pgt_top,synth_cells,34359
pgt_top,timed_endpoints,62139
pgt_top,wire_length_um,2.91718e+06
pgt_top_metal,bench_clear_cycles,2047
pgt_top_metal,bench_sustained_from_ns,1.13877e+06
pgt_top_metal,bench_sustained_to_ns,1.30214e+06
pgt_top_metal,cell_area_um2,673874
pgt_top_metal,core_area_um2,7.80759e+06
pgt_top_metal,die_area_um2,7.87353e+06
pgt_top_metal,excepted_endpoints,20936
pgt_top_metal,exceptions,16
pgt_top_metal,hold_slack_ns,0.104585
pgt_top_metal,max_delays_ns,8.333
pgt_top_metal,multicycles,9
pgt_top_metal,period_ns,8.333
pgt_top_metal,power_mw,142.472
pgt_top_metal,setup_slack_ns,0.124492
pgt_top_metal,synth_cells,35416
pgt_top_metal,timed_endpoints,64836
pgt_top_metal,wire_length_um,3.09719e+06
pgt_top_rxmer,bench_clear_cycles,2047
pgt_top_rxmer,bench_sustained_from_ns,1.13877e+06
pgt_top_rxmer,bench_sustained_to_ns,1.30214e+06
pgt_top_rxmer,cell_area_um2,657054
pgt_top_rxmer,core_area_um2,7.80759e+06
pgt_top_rxmer,die_area_um2,7.87353e+06
pgt_top_rxmer,excepted_endpoints,20560
pgt_top_rxmer,exceptions,16
pgt_top_rxmer,hold_slack_ns,0.126434
pgt_top_rxmer,max_delays_ns,8.333
pgt_top_rxmer,multicycles,9
pgt_top_rxmer,period_ns,8.333
pgt_top_rxmer,power_mw,138.695
pgt_top_rxmer,setup_slack_ns,0.15378
pgt_top_rxmer,synth_cells,35381
pgt_top_rxmer,timed_endpoints,64265
pgt_top_rxmer,wire_length_um,3.05047e+06
pgt_top_spares,bench_clear_cycles,2047
pgt_top_spares,bench_sustained_from_ns,1.13877e+06
pgt_top_spares,bench_sustained_to_ns,1.30214e+06
pgt_top_spares,cell_area_um2,681173
pgt_top_spares,core_area_um2,8.21583e+06
pgt_top_spares,die_area_um2,8.28308e+06
pgt_top_spares,excepted_endpoints,21060
pgt_top_spares,exceptions,17
pgt_top_spares,hold_slack_ns,0.124362
pgt_top_spares,max_delays_ns,8.333
pgt_top_spares,multicycles,9
pgt_top_spares,period_ns,8.333
pgt_top_spares,power_mw,145.479
pgt_top_spares,setup_slack_ns,0.260592
pgt_top_spares,synth_cells,35358
pgt_top_spares,timed_endpoints,65203
pgt_top_spares,wire_length_um,3.17617e+06
