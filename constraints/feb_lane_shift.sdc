# scan shift at 20 MHz
set clk_period 50.0

# shift: the scan flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]
# shift: test_mode is high
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] feb_lane_common.sdc]
