set clk_period 8.51

# function: the scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# function: test_mode is low
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] feb_lane_common.sdc]
