# slew at every pin of the clock networks of the flat hierarchy, for one mode at one corner: the
# pins that a clock reaches as a clock (trunk and tree buffers, gates, muxes, and the clock pins of
# flops and memories), with their cell and Liberty pin, and the SDC's slew limits
source [file join [file dirname [info script]] flat_load.tcl]
set out $::env(FLAT_OUT)

set pins [open $out/clock_pins.txt w]
set count 0
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell is_hierarchical] } {
    continue
  }
  set master [get_property $cell ref_name]
  set memory [get_property $cell is_memory]
  foreach pin [get_pins -of_objects $cell] {
    set clocks [get_property $pin clocks]
    if { ![llength $clocks] } {
      continue
    }
    set names [join [lsort -unique [lmap clock $clocks { get_full_name $clock }]] ,]
    if { $memory } {
      set kind memory
    } elseif { [get_property $pin is_register_clock] } {
      set kind register
    } else {
      set kind tree
    }
    puts $pins "pin [get_full_name $pin] $master [get_property $pin lib_pin_name] [get_property $pin direction]\
      $names [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $kind"
    incr count
  }
}

# the clocks' own source ports
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [get_ports -quiet [get_full_name $source]] ne "" } {
      puts $pins "pin [get_full_name $source] port [get_full_name $source] input [get_full_name $clock]\
        [get_property $source slew_max_rise] [get_property $source slew_max_fall] port"
      incr count
    }
  }
}
close $pins
puts "clock slew: $count pins on clock networks"

# the SDC's slew limits, by object: a clock or the design
set limits [open $out/limits.txt w]
set design [current_design]
foreach command $::flat_transitions {
  set flags {}
  set value ""
  set objects {}
  foreach word $command {
    if { [string match -* $word] } {
      lappend flags [string trimleft $word -]
    } elseif { $value eq "" } {
      set value $word
    } else {
      lappend objects {*}$word
    }
  }
  set flags [expr { [llength $flags] ? [join $flags ,] : "all" }]
  foreach object $objects {
    if { $object eq $design } {
      puts $limits "limit $value design $design $flags"
    } elseif { [lsearch -exact [all_clocks] $object] >= 0 } {
      puts $limits "limit $value clock [get_full_name $object] $flags"
    } elseif { [lsearch -exact [get_ports *] $object] >= 0 } {
      puts $limits "limit $value port [get_full_name $object] $flags"
    } else {
      error "clock slew: set_max_transition on an object that is not a clock, port or the design: $object"
    }
  }
}
close $limits
