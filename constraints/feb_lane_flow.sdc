set clk_period 8.51

source [file join [file dirname [info script]] feb_lane_common.sdc]

# test pins
# the flow leaves scan_en and test_mode free, so that repair sees the scan paths of shift beside
# the function; both come from the top's ports, and like rst_n the lane keeps half the period
# for their trees (the sign-off modes hold them by case analysis)
set_input_delay {*}$core_clock -max [expr {0.5 * $clk_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en test_mode}]
