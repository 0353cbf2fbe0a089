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

# rst_n into the lanes: flat timing follows rst_n through each lane's own reset tree (up to
# 2.55 ns at slow from the lane's rst_n pin, and 0.24 ns of recovery) within the one clk period
# that the common constraints give it, while the lane's timing view holds that tree as a setup
# arc net of the lane's own clock latency (about 1.9 ns against 2.8), which -ignore_clock_latency
# then leaves counted as margin. The flow bounds rst_n into the lane pins by the period less
# 1.5 ns: the lane's clock insertion at slow (1.2 ns in its view) and 0.3 ns for the longer wire
# delay that flat timing reads on this net. This only tightens the common bound.
set_max_delay -ignore_clock_latency [expr {$clk_period - 1.5}] -from [get_ports rst_n] \
  -to [get_pins {u_lane*/rst_n}]
