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
