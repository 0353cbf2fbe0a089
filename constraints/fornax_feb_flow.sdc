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

# hold at the core clock's outputs: the project's flat timing check counts the port budgets from
# the mean clock arrival over the registers of the top and the lanes, about 0.11 ns later at the
# fast corner than the mean over the top's port registers, from which sign-off counts them; the
# flow keeps 0.15 ns more hold at these outputs, so that a port that meets one reference meets both
set_output_delay {*}$core_clock -min 0.15 [get_ports {s_ready m_valid m_data* m_last}]
set_output_delay {*}$core_clock -min 0.15 $core_scan_out
