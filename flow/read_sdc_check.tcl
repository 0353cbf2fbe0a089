# a written mode's constraints read back on the final database without the sign-off helper, and
# timed as the session that wrote them timed the project's constraints
set corners $::env(SDC_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(SDC_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SDC_ODB)

proc read_parasitics { corners } {
  foreach corner $corners {
    read_spef -corner $corner $::env(SDC_SPEF_$corner)
  }
}
read_parasitics $corners

puts "sdc: reading $::env(SDC_WRITTEN)"
read_sdc $::env(SDC_WRITTEN)
puts "sdc: read $::env(SDC_WRITTEN)"
read_parasitics $corners

# every clock propagated by the file itself
foreach clock [all_clocks] {
  if { ![$clock is_propagated] } {
    error "sdc: clock [get_name $clock] is not propagated"
  }
}

# slack within 1 ps of the writing session's
set file [open $::env(SDC_SLACK)]
set expected [split [string trim [read $file]] "\n"]
close $file
if { [llength $expected] != 2 * [llength $corners] } {
  error "sdc: $::env(SDC_SLACK) holds [llength $expected] figures for [llength $corners] corners"
}
foreach line $expected {
  lassign $line corner check written
  set side [expr { $check eq "setup" ? "-max" : "-min" }]
  set read [worst_slack $side -corner $corner]
  if { abs($read - $written) > 0.001 } {
    error "sdc: $corner $check slack is [format %.4f $read] ns read back, [format %.4f $written] ns as written"
  }
  puts "sdc: $corner $check slack [format %.4f $read] ns, as written"
}
