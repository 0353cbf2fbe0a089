set clk_period 8.51
set hclk_period 20.0
set tck_period 50.0

source [file join [file dirname [info script]] fornax_feb_common.sdc]

# test pins
# the flow leaves scan_en free, so that repair sees the scan paths of shift beside the function,
# and bounds it to one clk period as a static input; the sign-off modes hold it by case analysis
set_max_delay -ignore_clock_latency $clk_period -from [get_ports scan_en]
# scan_en is static in every mode
set_false_path -hold -from [get_ports scan_en]
# test_mode is left free as well, so that the reset bypass and the held tap requests are
# placed and repaired, and is bounded alike
set_max_delay -ignore_clock_latency $clk_period -from [get_ports test_mode]
# test_mode is static in every mode
set_false_path -hold -from [get_ports test_mode]
