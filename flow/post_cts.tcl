# the memories' clock pins on the nearest leaf of their register tree that has room under the
# fanout limit of 8, so that they are clocked with the flip-flops
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memories [lsort -unique [lmap pin $::memory_clock_pins { lindex $pin 0 }]]
foreach name $memories {
  set inst [$block findInst $name]
  set pins {}
  foreach pin $::memory_clock_pins {
    if { [lindex $pin 0] eq $name } {
      lappend pins $pin
    }
  }
  set root [lindex $pins 0 2]
  lassign [[$inst findITerm [lindex $pins 0 1]] getAvgXY] found pin_x pin_y
  set best ""
  foreach net [$block getNets] {
    if { ![string match clknet_leaf_*_$root [$net getName]] } {
      continue
    }
    set loads [expr { [$net getITermCount] - 1 }]
    if { $loads + [llength $pins] > 8 } {
      continue
    }
    set driver [[[$net getFirstOutput] getInst] getLocation]
    set distance [expr { abs([lindex $driver 0] - $pin_x) + abs([lindex $driver 1] - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "memory clocks: no leaf of $root with room for $name"
  }
  foreach pin $pins {
    [$inst findITerm [lindex $pin 1]] connect $best
  }
  puts "memory clocks: $name on [$best getName], [expr { $best_distance / double($dbu) }] um from its driver"
}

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
