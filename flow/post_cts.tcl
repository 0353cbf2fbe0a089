# each memory gets a leaf buffer of its own beside the nearest leaf buffer of its register tree,
# of the same cell and driven from that buffer's input, so that it is clocked with the flip-flops without loading their
# leaf; the input net keeps within the fanout limit of 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set memories [lsort -unique [lmap pin $::memory_clock_pins { lindex $pin 0 }]]
set count 0
set upsize [dict create]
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
    if { $parent eq "NULL" } {
      continue
    }

    # a leaf under a clock gate is skipped: the memories' clock stays ungated
    if { [clock_gate_above $parent] ne "" } {
      continue
    }

    # the buffer shares the leaf's input where that net has room, else it hangs on the leaf itself
    if { [$parent getITermCount] - 1 < 8 } {
      set source $parent
    } elseif { [$net getITermCount] - 1 < 8 } {
      set source $net
    } else {
      continue
    }
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_source $source
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "memory clocks: no leaf of $root with room for $name"
  }

  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$count]
  # at the top the buffer stands beside the memory's clock pin, so that a long wire from a distant
  # leaf is its input and the memory's pin keeps a sharp edge, and the balance step below evens out
  # its arrival; in the lane it stands beside its leaf, where the wire to the memory adds the delay
  # that brings the memory to its flip-flops' arrival behind the gates
  if { [env_var_equals MEMORY_CLOCK_BUFFER_AT memory] } {
    $buffer setLocation [expr { round($pin_x) }] [expr { round($pin_y) }]
  } else {
    $buffer setLocation {*}[$best getLocation]
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $best_source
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
  set gate [clock_gate_above $net]
  if { $gate ne "" } {
    error "memory clocks: $name landed behind $gate"
  }
  puts "memory clocks: $name on clkbuf_memory_$count from [$best_source getName], leaf [$best getName]\
 [expr { $best_distance / double($dbu) }] um away"
  dict set upsize [[$best_source getFirstOutput] getInst] [$best getMaster]
  incr count
}

# the tree sized a leaf's driver for that leaf alone; where memory buffers joined it, the driver
# takes at least the leaf's own cell, or the clock slew on that net grows past the limit
dict for {driver master} $upsize {
  set old [[$driver getMaster] getName]
  if { [regexp {^sg13g2_buf_(\d+)$} $old found old_drive]
       && [regexp {^sg13g2_buf_(\d+)$} [$master getName] found new_drive] && $new_drive > $old_drive } {
    replace_cell [$driver getName] [$master getName]
    puts "memory clocks: [$driver getName] from $old to [$master getName]"
  }
}
global_connect

# each clock gate hangs on a buffer of the tree, and its gated clock gets a tree of its own within
# Liberty's fanout limit of 8; the tree builder may leave a gate of eight registers or fewer
# without one, so such a gate gets a single buffer in the middle of its registers
proc clock_gate_tree { net depth } {
  set cells 0
  set sinks 0
  set levels $depth
  set fanout [expr { [$net getITermCount] - 1 }]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
      incr sinks
      continue
    }
    incr cells
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lassign [clock_gate_tree [$output getNet] [expr { $depth + 1 }]] more_cells more_sinks more_levels more_fanout
        incr cells $more_cells
        incr sinks $more_sinks
        set levels [expr { max($levels, $more_levels) }]
        set fanout [expr { max($fanout, $more_fanout) }]
      }
    }
  }
  return [list $cells $sinks $levels $fanout]
}

foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if { $driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]] } {
    error "clock gates: $name is not driven by a buffer of the clock tree"
  }
  set gated [[$inst findITerm GCLK] getNet]
  set direct {}
  set tree 0
  foreach iterm [$gated getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]] } {
      incr tree
    } else {
      lappend direct $iterm
    }
  }
  if { [llength $direct] && ($tree || [llength $direct] > 8) } {
    error "clock gates: $name drives [[[lindex $direct 0] getInst] getName] without a tree"
  }
  if { [llength $direct] } {
    set sum_x 0
    set sum_y 0
    foreach iterm $direct {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set registers [llength $direct]
    set centre [list [expr { $sum_x / double($registers * $dbu) }] [expr { $sum_y / double($registers * $dbu) }]]
    insert_buffer -net [$gated getName] -buffer_cell sg13g2_buf_8 -location $centre -buffer_name clkbuf_gate \
      -net_name clknet_gate
    set gated [[$inst findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
      if { ![$iterm isOutputSignal] } {
        set buffer [$iterm getInst]
      }
    }
    $gated setSigType CLOCK
    [[$buffer findITerm X] getNet] setSigType CLOCK
    puts "clock gates: $name had no tree, [$buffer getName] now drives its $registers registers"
  }
  lassign [clock_gate_tree $gated 0] cells sinks levels fanout
  if { $fanout > 8 } {
    error "clock gates: a net of the tree under $name drives $fanout pins"
  }
  puts "clock gates: $name on [[$driver getInst] getName], its own tree of $cells cells in $levels levels\
 to $sinks sinks, largest fanout $fanout"
}

# a clock port drives at most eight pins (Liberty's fanout limit), but the tree builder may hang
# more leaves on the port itself: those leaves then share buffers of a level of their own, each at
# the middle of its group
proc split_port_net { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    return
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set count [llength $loads]
  if { $count <= 8 } {
    return
  }
  set groups [expr { ($count + 7) / 8 }]
  set size [expr { ($count + $groups - 1) / $groups }]
  set loads [lsort -integer -index 0 $loads]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $loads [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set name clkbuf_port_${port}_$group
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block clknet_port_${port}_$group]
    $out setSigType CLOCK
    [$buffer findITerm X] connect $out
    foreach member $members {
      [lindex $member 2] connect $out
    }
  }
  puts "clock ports: $port drove $count pins, now $groups buffers of up to $size"
}
foreach port {hclk tck} {
  split_port_net $block $port
}
global_connect

# the constraints again on the built tree, with the test pins free so that the shift paths get
# hold repair beside the function; the sign-off modes hold them by case analysis
set ::clock_tree_built 1
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# the gated, ungated and block branches of the clock balanced against each other, ahead of repair
if { [env_var_equals CLOCK_BALANCE 1] } {
  source [file join [file dirname [info script]] clock_balance.tcl]
}

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source [file join [file dirname [info script]] report_stage.tcl]
