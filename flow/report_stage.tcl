# slack at each corner, electrical limits and area after a stage; sourced at the end of a stage,
# or run alone on a stage's database with REPORT_ODB
if { [info exists ::env(REPORT_ODB)] } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
  if { [info exists ::env(REPORT_SPEF)] } {
    read_spef $::env(REPORT_SPEF)
  } else {
    estimate_parasitics -placement
  }
}

set out $::env(REPORTS_DIR)/$::env(REPORT_STAGE)
file mkdir $out

report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} > $out/setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $out/hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $out/hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_skew > $out/clock_skew.rpt

set summary [open $out/summary.txt w]
foreach corner {slow fast} {
  puts $summary "setup_worst_slack_${corner}_ns [format %.3f [worst_slack -max -corner $corner]]"
  puts $summary "setup_tns_${corner}_ns [format %.3f [total_negative_slack -max -corner $corner]]"
  puts $summary "hold_worst_slack_${corner}_ns [format %.3f [worst_slack -min -corner $corner]]"
  puts $summary "hold_tns_${corner}_ns [format %.3f [total_negative_slack -min -corner $corner]]"
}
puts $summary "cells [llength [[ord::get_db_block] getInsts]]"
close $summary
report_design_area >> $out/summary.txt
