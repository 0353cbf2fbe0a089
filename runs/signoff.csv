name,figure,value
feb_lane,bench_preamble_cycles,53355
feb_lane,bench_preamble_up_cycles,43115
feb_lane,bench_symbol_cycles,5242
feb_lane,bench_window_cycles,5488
feb_lane,cell_area_um2,301091
feb_lane,core_area_um2,1.03472e+06
feb_lane,die_area_um2,1.07728e+06
feb_lane,excepted_endpoints,0
feb_lane,exceptions,8
feb_lane,hold_slack_ns,0.115049
feb_lane,period_ns,8.51
feb_lane,power_mw,15.6628
feb_lane,setup_slack_ns,0.897372
feb_lane,synth_cells,15797
feb_lane,timed_endpoints,21972
feb_lane,wire_length_um,932339
fornax_feb,bench_preamble_cycles,53355
fornax_feb,bench_preamble_up_cycles,43115
fornax_feb,bench_symbol_cycles,5242
fornax_feb,bench_window_cycles,5488
fornax_feb,cell_area_um2,559485
fornax_feb,core_area_um2,9.41924e+06
fornax_feb,die_area_um2,9.55596e+06
fornax_feb,excepted_endpoints,4116
fornax_feb,exceptions,20
fornax_feb,hold_slack_ns,0.080708
fornax_feb,max_delays_ns,58.51
fornax_feb,period_ns,8.51
fornax_feb,power_mw,74.2156
fornax_feb,setup_slack_ns,0.260557
fornax_feb,synth_cells,18693
fornax_feb,timed_endpoints,47292
fornax_feb,wire_length_um,4.62136e+06
