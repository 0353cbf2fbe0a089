name,figure,value
feb_lane,bench_preamble_cycles,53355
feb_lane,bench_preamble_up_cycles,43115
feb_lane,bench_symbol_cycles,5242
feb_lane,bench_window_cycles,5488
feb_lane,cell_area_um2,302237
feb_lane,core_area_um2,1.06496e+06
feb_lane,die_area_um2,1.10813e+06
feb_lane,excepted_endpoints,0
feb_lane,exceptions,8
feb_lane,hold_slack_ns,0.112668
feb_lane,period_ns,8.51
feb_lane,power_mw,25.111
feb_lane,setup_slack_ns,0.825392
feb_lane,synth_cells,16311
feb_lane,timed_endpoints,21812
feb_lane,wire_length_um,957705
fornax_feb,bench_preamble_cycles,53355
fornax_feb,bench_preamble_up_cycles,43115
fornax_feb,bench_symbol_cycles,5242
fornax_feb,bench_window_cycles,5488
fornax_feb,cell_area_um2,493167
fornax_feb,core_area_um2,9.68779e+06
fornax_feb,die_area_um2,9.82645e+06
fornax_feb,excepted_endpoints,3884
fornax_feb,exceptions,20
fornax_feb,hold_slack_ns,0.108755
fornax_feb,max_delays_ns,58.51
fornax_feb,period_ns,8.51
fornax_feb,power_mw,133.959
fornax_feb,setup_slack_ns,0.556385
fornax_feb,synth_cells,21359
fornax_feb,timed_endpoints,40704
fornax_feb,wire_length_um,4.42436e+06
