set clk_period 8.51
set hclk_period 20.0
set tck_period 50.0

# capture: the scan flops take their functional inputs at speed
set_case_analysis 0 [get_ports scan_en]
# capture: the reset synchronizers are bypassed and the tap's requests into clk are held off
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] fornax_feb_common.sdc]
