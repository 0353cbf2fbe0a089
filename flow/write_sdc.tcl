# one mode's constraints as the timer holds them on a level's final database, written out with
# every port budget's reference register named, so that the file needs no sign-off helper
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

# the helper picks the register nearest the mean clock arrival at every corner at once, on the
# built tree with each corner's extraction
set ::clock_tree_built 1
puts "sdc: reading $::env(SDC_SOURCE)"
read_sdc $::env(SDC_SOURCE)
puts "sdc: read $::env(SDC_SOURCE)"
set_propagated_clock [all_clocks]

# a load that is set after the parasitics is timed wrongly until they are read again
read_parasitics $corners

set out $::env(SDC_OUT)
write_sdc -no_timestamp $out

# the timer names the first corner's library in every driving cell; the name is taken out so
# that the file reads with any one corner's libraries, as the project's constraints do
set file [open $out]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set file [open $out w]
puts $file "# [file tail $::env(SDC_SOURCE)] as the timer read it on the final database, each port budget's reference resolved"
puts -nonewline $file $text
close $file

# slack at each corner, for the check that reads the file back
set slack [open $::env(SDC_SLACK) w]
foreach corner $corners {
  puts $slack "$corner setup [format %.4f [worst_slack -max -corner $corner]]"
  puts $slack "$corner hold [format %.4f [worst_slack -min -corner $corner]]"
}
close $slack
