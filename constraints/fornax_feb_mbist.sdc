set clk_period 8.51
set hclk_period 20.0
set tck_period 50.0

# memory bist runs with the function's settings: the scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# memory bist: the reset synchronizers are in use and the tap's bist request reaches clk
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] fornax_feb_common.sdc]
