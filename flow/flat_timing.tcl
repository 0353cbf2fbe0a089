# slack of one mode at one corner on the flat hierarchy
source [file join [file dirname [info script]] flat_load.tcl]
set out $::env(FLAT_OUT)

set results [open $out/results.txt w]
puts $results "setup_worst_ns [format %.4f [worst_slack -max]]"
puts $results "setup_tns_ns [format %.4f [total_negative_slack -max]]"
puts $results "hold_worst_ns [format %.4f [worst_slack -min]]"
puts $results "hold_tns_ns [format %.4f [total_negative_slack -min]]"
close $results

report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} > $out/hold.rpt
check_setup -verbose > $out/check_setup.rpt

# the worst hold at an output port
with_output_to_variable text { report_checks -to [all_outputs] -path_delay min -group_path_count 1 -format end }
set outputs [open $out/hold_outputs.txt w]
puts $outputs $text
close $outputs

# the registers that port budgets count from, with their clock arrival
set references [open $out/references.txt w]
dict for { clock pins } $::flat_references {
  foreach pin [dict keys $pins] {
    set arrival [expr { $pin eq "none" ? 0.0 : [get_property [get_pins $pin] arrival_max_rise] }]
    puts $references "$clock $pin [format %.4f $arrival]"
  }
}
close $references

# the worst paths by where they start and end: inside the blocks, across their edges, in the top
set block_registers {}
set top_registers {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  set inside 0
  foreach block $::env(FLAT_BLOCKS) {
    if { [string match $block/* $name] } {
      set inside 1
    }
  }
  if { $inside } {
    lappend block_registers $register
  } else {
    lappend top_registers $register
  }
}
set top_starts [concat $top_registers [all_inputs]]
set top_ends [concat $top_registers [all_outputs]]

foreach { name from to } [list blocks $block_registers $block_registers \
                             block_to_top $block_registers $top_ends \
                             top_to_block $top_starts $block_registers \
                             top $top_starts $top_ends] {
  report_checks -from $from -to $to -path_delay max -group_path_count 1 -format json > $out/setup_$name.json
  report_checks -from $from -to $to -path_delay min -group_path_count 1 -format json > $out/hold_$name.json
}

# the clock gates' enable checks: setup and hold at each gate's GATE pin, from the cell's own
# arcs; a pin that no check reaches is listed, since its enable would go untimed
set gating [open $out/gating.txt w]
set gate_pins {}
foreach gate [get_cells -hierarchical -quiet -filter "is_clock_gate == 1" *] {
  lappend gate_pins {*}[get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
}
puts $gating "gates [llength $gate_pins]"
foreach { side property } { setup slack_max hold slack_min } {
  set worst ""
  set unchecked {}
  foreach pin $gate_pins {
    set slack [get_property $pin $property]
    if { ![string is double -strict $slack] || abs($slack) >= 1e10 } {
      lappend unchecked [get_full_name $pin]
    } elseif { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  if { $worst ne "" } {
    puts $gating "${side}_worst [format %.4f [lindex $worst 0]] [lindex $worst 1]"
  }
  puts $gating "${side}_unchecked [llength $unchecked] [lindex $unchecked 0]"
}
close $gating
if { [llength $gate_pins] } {
  report_checks -to $gate_pins -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $out/gating_setup.rpt
  report_checks -to $gate_pins -path_delay min -group_path_count 3 -fields {slew capacitance fanout} > $out/gating_hold.rpt
}
