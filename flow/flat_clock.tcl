# clock arrival and slew at every register clock pin of the flat hierarchy, and the SDC's slew
# limits, for one mode at one corner
source [file join [file dirname [info script]] flat_load.tcl]
set out $::env(FLAT_OUT)

# early and late arrival of one source edge of a clock at a pin, as a transition of the pin;
# empty where that edge does not arrive so
proc edge_arrival { pin clock edge transition } {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set mark [expr { $edge eq "rise" ? "^" : "v" }]
  foreach line [split $text "\n"] {
    if { [lrange $line 0 1] ne [list "($clock" "$mark)"] } {
      continue
    }
    set times [split [lindex $line [expr { $transition eq "rise" ? 3 : 5 }]] ":"]
    if { [string is double -strict [lindex $times 0]] && [string is double -strict [lindex $times 1]] } {
      return $times
    }
  }
  return {}
}

# the sinks behind each clock gate, through buffers, inverters and further gates; the gates' own
# clock pins are written with their arrival
set arrivals [open $out/arrivals.txt w]
set gated [dict create]
set gates [get_cells -hierarchical -quiet -filter "is_clock_gate == 1" *]
foreach gate $gates {
  set queue [get_pins -of_objects $gate -filter "direction == output"]
  while { [llength $queue] } {
    set queue [lassign $queue driver]
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
      set cell [get_property $load instance]
      if { [get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate] } {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      } elseif { [llength [get_pins -quiet -of_objects $cell -filter "direction == output"]] == 0 } {
        # a cell without outputs on the gated clock, an antenna diode, is no sink
        puts $arrivals "diode [get_full_name $gate] [get_full_name $load] [get_property $cell ref_name]"
      } else {
        dict set gated [get_full_name $load] [get_full_name $gate]
      }
    }
  }
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  puts $arrivals "gate [get_full_name $gate] [get_full_name $pin] [get_property $pin arrival_max_rise]"
}

# sinks: flops, the flops behind clock gates, and memory clock pins, in the top and the blocks;
# clock gates and dividers, whose outputs are clocks, are left out
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set source [lindex [get_property $clock sources] 0]
  foreach edge { rise fall } {
    set from($edge) [edge_arrival $source $name $edge $edge]
    if { $from($edge) eq "" } {
      error "flat: no $edge arrival of $name at its source [get_full_name $source]"
    }
    puts $arrivals "source $name $edge [get_full_name $source] $from($edge)"
  }

  foreach edge { rise fall } {
    foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock $clock] {
      set cell [get_property $pin instance]
      set drives_clock [get_property $cell is_clock_gate]
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if { [get_property $output is_clock] } {
          set drives_clock 1
        }
      }
      if { $drives_clock } {
        puts $arrivals "skipped $name $edge [get_full_name $pin] [get_property $cell ref_name]"
        continue
      }

      # the pin's own edge where the tree does not invert the clock, the other one where it does
      set opposite [expr { $edge eq "rise" ? "fall" : "rise" }]
      set transition $edge
      set at [edge_arrival $pin $name $edge $edge]
      if { $at eq "" } {
        set transition $opposite
        set at [edge_arrival $pin $name $edge $opposite]
      }
      if { $at eq "" } {
        puts $arrivals "unreached $name $edge [get_full_name $pin] [get_property $cell ref_name]"
        continue
      }
      if { [get_property $cell is_memory] } {
        set kind memory
      } elseif { [dict exists $gated [get_full_name $pin]] } {
        set kind gated
        dict set gated [get_full_name $pin] judged
      } else {
        set kind flop
      }
      puts $arrivals "register $name $edge [get_full_name $pin] [get_property $cell ref_name] $transition\
        [expr { [lindex $at 0] - [lindex $from($edge) 0] }] [expr { [lindex $at 1] - [lindex $from($edge) 1] }]\
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $kind"
    }
  }
}

# a sink behind a gate that no clock reaches as a register is written, so that it is not lost
dict for { pin gate } $gated {
  if { $gate ne "judged" } {
    puts $arrivals "behind_gate $gate $pin"
  }
}
close $arrivals

# the SDC's slew limits, by object: a clock, a port or the design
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
      puts $limits "port_slew [get_full_name $object] [get_property $object slew_max_rise]\
        [get_property $object slew_max_fall]"
    } else {
      error "flat: set_max_transition on an object that is not a clock, port or the design: $object"
    }
  }
}
close $limits
