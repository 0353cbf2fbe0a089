name,figure,value
feb_lane,bench_preamble_cycles,53355
feb_lane,bench_symbol_cycles,5242
feb_lane,bench_window_cycles,5488
feb_lane,cell_area_um2,299821
feb_lane,core_area_um2,1.06496e+06
feb_lane,die_area_um2,1.10813e+06
feb_lane,excepted_endpoints,0
feb_lane,exceptions,8
feb_lane,hold_slack_ns,0.111965
feb_lane,period_ns,8.51
feb_lane,power_mw,25.7736
feb_lane,setup_slack_ns,0.608544
feb_lane,synth_cells,16311
feb_lane,timed_endpoints,21812
feb_lane,wire_length_um,952879
fornax_feb,bench_preamble_cycles,53355
fornax_feb,bench_symbol_cycles,5242
fornax_feb,bench_window_cycles,5488
fornax_feb,cell_area_um2,490699
fornax_feb,core_area_um2,9.68779e+06
fornax_feb,die_area_um2,9.82645e+06
fornax_feb,excepted_endpoints,4064
fornax_feb,exceptions,22
fornax_feb,hold_slack_ns,0.109292
fornax_feb,max_delays_ns,78.51
fornax_feb,period_ns,8.51
fornax_feb,power_mw,137.437
fornax_feb,setup_slack_ns,0.324357
fornax_feb,synth_cells,21065
fornax_feb,timed_endpoints,40726
fornax_feb,wire_length_um,4.50433e+06
