# the rising edge of each clock at its source port and at the reference register that the written
# constraints name, at one corner; a session holds one corner only, so that no view takes another
# corner's delays
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_ODB)
read_spef $::env(ARRIVAL_SPEF)

read_sdc $::env(ARRIVAL_SDC)

# a load that is set after the parasitics is timed wrongly until they are read again
read_spef $::env(ARRIVAL_SPEF)

set file [open $::env(ARRIVAL_REFERENCES)]
set references [split [string trim [read $file]] "\n"]
close $file

set out [open $::env(ARRIVAL_OUT) w]
puts $out "corner $::env(ARRIVAL_CORNER)"
with_output_to_variable units { report_units }
puts $out "units"
puts $out [string trimright $units]

foreach line $references {
  if { ![regexp {^(\S+) (\S+)$} $line -> name register] } {
    error "arrivals: no clock and register in '$line'"
  }
  set clock [get_clocks -quiet $name]
  if { [llength $clock] != 1 } {
    error "arrivals: no clock $name"
  }
  if { ![get_property $clock is_propagated] } {
    error "arrivals: clock $name is not propagated"
  }
  set source [get_property $clock sources]
  if { [llength $source] != 1 } {
    error "arrivals: clock $name has [llength $source] sources"
  }
  set pin [get_pins -quiet $register]
  if { [llength $pin] != 1 } {
    error "arrivals: no register clock pin $register for $name"
  }
  if { ![get_property $pin is_register_clock] } {
    error "arrivals: $register is not a register's clock pin"
  }

  puts $out "source $name [get_full_name $source]"
  with_output_to_variable text { report_arrival -digits 6 $source }
  puts $out [string trimright $text]
  puts $out "register $name [get_full_name $pin]"
  with_output_to_variable text { report_arrival -digits 6 $pin }
  puts $out [string trimright $text]
}
close $out
