# each memory gets a leaf buffer of its own beside the nearest leaf buffer of its register tree,
# of the same cell and driven from that buffer's input, so that it is clocked with the flip-flops without loading their
# leaf; the input net keeps within the fanout limit of 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memories [lsort -unique [lmap pin $::memory_clock_pins { lindex $pin 0 }]]
set count 0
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
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" } {
      continue
    }
    set leaf [$driver getInst]
    set parent [[$leaf findITerm A] getNet]
    if { $parent eq "NULL" || [$parent getITermCount] - 1 >= 8 } {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "memory clocks: no leaf of $root with room for $name"
  }

  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$count]
  lassign [$best getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_memory_$count]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  foreach pin $pins {
    [$inst findITerm [lindex $pin 1]] connect $net
  }
  puts "memory clocks: $name on clkbuf_memory_$count beside [$best getName], [expr { $best_distance / double($dbu) }] um away"
  incr count
}
global_connect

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
