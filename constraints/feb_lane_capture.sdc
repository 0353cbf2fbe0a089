set clk_period 8.51

# capture: the scan flops take their functional inputs at speed
set_case_analysis 0 [get_ports scan_en]
# capture: test_mode is high
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] feb_lane_common.sdc]
