set clk_period 8.51
set hclk_period 20.0
set tck_period 50.0

# function: the scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# function: the reset synchronizers are in use and the tap's requests reach clk
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] fornax_feb_common.sdc]
