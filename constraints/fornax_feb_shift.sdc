# every clock shifts at 20 MHz
set clk_period 50.0
set hclk_period 50.0
set tck_period 50.0

# shift: the scan flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]
# shift: the reset synchronizers are bypassed and the tap's requests into clk are held off
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] fornax_feb_common.sdc]
