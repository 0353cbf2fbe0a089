# the constraints again on the built tree, with the test pins free so that the shift paths get
# hold repair beside the function; the sign-off modes hold them by case analysis
set ::clock_tree_built 1
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] report_stage.tcl]
