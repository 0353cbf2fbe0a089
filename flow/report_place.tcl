# placed timing, placement check and the placed DEF of a level
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set out $::env(REPORT_DIR)
set name $::env(DESIGN_NAME)

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $out/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $out/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
check_setup -verbose > $out/check_setup.rpt
check_placement -verbose -report_file_name $out/check_placement.rpt

set summary [open $out/summary.txt w]
puts $summary "setup_worst_slack_ns [format %.3f [worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $summary "hold_worst_slack_ns [format %.3f [worst_slack -min]]"
puts $summary "hold_tns_ns [format %.3f [total_negative_slack -min]]"
puts $summary "cells [llength [[ord::get_db_block] getInsts]]"
close $summary
report_design_area >> $out/summary.txt

write_def $out/$name.def
write_verilog $out/$name.v
