# the tree builder builds the ungated tap, each clock gate's output and the hardened blocks' clock
# pins as separate trees and does not balance them against each other; here the sinks of one
# clock are grouped by the root of their branch, and every early group is brought up to the
# latest group's mean by delay cells at its root, in rounds that are timed again on the tree
global balance_clock balance_tap balance_block balance_views balance_groups balance_pins balance_scenes
set balance_clock [expr { [info exists ::env(BALANCE_CLOCK)] ? $::env(BALANCE_CLOCK) : "clk" }]
set balance_tap [expr { [info exists ::env(BALANCE_TAP)] ? $::env(BALANCE_TAP) : "clk_tap" }]
set balance_tolerance 0.06
set balance_rounds 5
set balance_block [ord::get_db_block]

# late arrival of the clock's rising edge at a pin in one scene, as the pin's rise or fall
proc balance_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
  foreach line [split $text "\n"] {
    if { [lrange $line 0 1] ne [list "($::balance_clock" "^)"] } {
      continue
    }
    foreach index { 3 5 } {
      set times [split [lindex $line $index] ":"]
      if { [string is double -strict [lindex $times 1]] } {
        return [lindex $times 1]
      }
    }
  }
  error "clock balance: no arrival of $::balance_clock at [get_full_name $pin] in $scene"
}

# a block's clock tree inside its timing view: the min and max clock tree path tables of its
# Liberty, by the input slew at its clock pin
proc balance_view_table { file pin type } {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set at [string first "timing_type : $type;" $text $start]
  if { $start < 0 || $at < 0 } {
    error "clock balance: no $type of pin $pin in $file"
  }
  if { ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text found template values] } {
    error "clock balance: no table of $type of pin $pin in $file"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)[^\x7d]*index_1\("([^"]+)"\)}]
  if { ![regexp $pattern $text found index] } {
    error "clock balance: no template $template in $file"
  }
  return [list [split $index ", "] [split $values ", "]]
}

proc balance_lookup { table slew } {
  lassign $table index values
  set index [lsearch -all -inline -not -exact $index ""]
  set values [lsearch -all -inline -not -exact $values ""]
  for { set i 1 } { $i < [llength $index] - 1 && $slew > [lindex $index $i] } { incr i } {}
  set x0 [lindex $index [expr { $i - 1 }]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr { $i - 1 }]]
  set y1 [lindex $values $i]
  return [expr { $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0) }]
}

set balance_scenes {}
foreach scene { slow fast } {
  if { ![catch { sta::find_scene $scene } found] && $found ne "NULL" && $found ne "" } {
    lappend balance_scenes $scene
  }
}
if { [llength $balance_scenes] != 2 } {
  error "clock balance: needs the slow and fast scenes, found $balance_scenes"
}

# the root of a sink: the first clock gate or block above it, or the ungated tap, or the port
proc balance_root { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return [list port ""]
    }
    set inst [$driver getInst]

    # a memory's own clock buffer is a root of its own, because it hangs beside the nearest leaf
    # rather than at the flip-flops' depth
    if { [string match clkbuf_memory_* [$inst getName]] } {
      return [list [$inst getName] "[$inst getName]/A"]
    }
    if { [$inst getName] eq $::balance_tap } {
      return [list tap "[$inst getName]/A"]
    }
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
      return [list [$inst getName] "[$inst getName]/CLK"]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# block views' clock trees, for each scene
set balance_views [dict create]
foreach scene $balance_scenes variable { ADDITIONAL_SLOW_LIBS ADDITIONAL_FAST_LIBS } {
  if { [info exists ::env($variable)] } {
    dict set balance_views $scene $::env($variable)
  }
}

# a hardened block has a clock tree path in its view; a memory has none
proc balance_has_view { master } {
  foreach file [dict get $::balance_views slow] {
    if { [string match *$master* [file tail $file]] } {
      set channel [open $file]
      set text [read $channel]
      close $channel
      return [expr { [string first max_clock_tree_path $text] >= 0 }]
    }
  }
  return 0
}

# sinks by group; a block's clock pin stands for its registers through the view's clock tree
set balance_groups [dict create]
set balance_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock [get_clocks $balance_clock]] {
  set cell [get_property $pin instance]
  if { [get_property $cell is_clock_gate] } {
    continue
  }
  set name [get_full_name $pin]
  set inst [$balance_block findInst [get_full_name $cell]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set master [$inst getMaster]
  if { [$master isBlock] && [balance_has_view [$master getName]] } {
    set group [$inst getName]
    set root $name
    set kind block
  } else {
    lassign [balance_root $iterm] group root
    set kind [expr { $group eq "tap" || $group eq "port" ? "ungated" : "gate" }]
    if { [string match clkbuf_memory_* $group] } {
      set kind memory
    }
  }
  dict set balance_groups $group root $root
  dict set balance_groups $group kind $kind
  dict lappend balance_pins $group $pin
}

# block clock trees from the views' tables, by the slew at the pin
proc balance_block_latency { pin scene } {
  set master [[[$::balance_block findInst [get_full_name [get_property $pin instance]]] getMaster] getName]
  set lib_pin [get_property $pin lib_pin_name]
  foreach file [dict get $::balance_views $scene] {
    if { [string match *$master* [file tail $file]] } {
      set slew [expr { $scene eq "slow" ? [get_property $pin slew_max_rise] : [get_property $pin slew_min_rise] }]
      set low [balance_lookup [balance_view_table $file $lib_pin min_clock_tree_path] $slew]
      set high [balance_lookup [balance_view_table $file $lib_pin max_clock_tree_path] $slew]
      return [list $low $high]
    }
  }
  error "clock balance: no timing view of $master at $scene"
}

# min, mean and max arrival of a group in one scene
proc balance_measure { group scene } {
  set pins [dict get $::balance_pins $group]
  set low 1e9
  set high -1e9
  set sum 0.0
  foreach pin $pins {
    set at [balance_arrival $pin $scene]
    if { [dict get $::balance_groups $group kind] eq "block" } {
      lassign [balance_block_latency $pin $scene] inner_low inner_high
      set low [expr { min($low, $at + $inner_low) }]
      set high [expr { max($high, $at + $inner_high) }]
      set sum [expr { $sum + $at + ($inner_low + $inner_high) / 2.0 }]
    } else {
      set low [expr { min($low, $at) }]
      set high [expr { max($high, $at) }]
      set sum [expr { $sum + $at }]
    }
  }
  return [list $low [expr { $sum / [llength $pins] }] $high]
}

proc balance_table { title } {
  set result [dict create]
  puts "clock balance: $title"
  puts [format "  %-44s %6s %8s  %-23s  %-23s" group sinks "added" "slow min/mean/max" "fast min/mean/max"]
  set spread [dict create]
  dict for { group data } $::balance_groups {
    set line ""
    foreach scene $::balance_scenes {
      lassign [balance_measure $group $scene] low mean high
      dict set result $group $scene [list $low $mean $high]
      append line [format " %7.3f %7.3f %7.3f " $low $mean $high]
      if { ![dict exists $spread $scene] } {
        dict set spread $scene [list $low $high]
      }
      lassign [dict get $spread $scene] first last
      dict set spread $scene [list [expr { min($first, $low) }] [expr { max($last, $high) }]]
      if { ![dict exists $::balance_groups $group start $scene] } {
        dict set ::balance_groups $group start $scene $mean
      }
    }
    set added [expr { [lindex [dict get $result $group slow] 1] - [dict get $::balance_groups $group start slow] }]
    puts "[format "  %-44s %6d %8.3f " $group [llength [dict get $::balance_pins $group]] $added]$line"
  }
  dict for { scene range } $spread {
    puts [format "clock balance: %s skew %.3f ns over every sink of %s, %.3f to %.3f" $scene \
      [expr { [lindex $range 1] - [lindex $range 0] }] $::balance_clock {*}$range]
  }
  return $result
}

# the gating checks at every clock gate's enable
proc balance_gating { title } {
  set setup 1e9
  set hold 1e9
  foreach gate [get_cells -quiet -filter "is_clock_gate == 1" *] {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == GATE"]
    set setup [expr { min($setup, [get_property $pin slack_max]) }]
    set hold [expr { min($hold, [get_property $pin slack_min]) }]
  }
  puts [format "clock balance: %s gating checks, worst setup slack %.3f ns, worst hold slack %.3f ns" $title \
    $setup $hold]
}

# delay cells, with a first estimate of each one's delay at the slow corner that later rounds
# replace by what the inserted cells measure
set balance_cells { sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd2_1 0.33 sg13g2_dlygate4sd1_1 0.22 \
  sg13g2_buf_4 0.13 sg13g2_buf_1 0.09 }
set balance_measured [dict create]

set before [balance_table "before"]
balance_gating "before"

# a report alone, on a database that is balanced already
if { [info exists ::env(BALANCE_REPORT)] } {
  return
}

set balance_inserted {}
set chains [dict create]
set count 0

# the target is the latest group's mean at the slow corner before any delay
set target -1e9
dict for { group scenes } $before {
  set target [expr { max($target, [lindex [dict get $scenes slow] 1]) }]
}
set smaller [dict create sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 \
  sg13g2_dlygate4sd1_1 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_1]
for { set round 1 } { 1 } { incr round } {
  set pending 0
  dict for { group scenes } $before {
    set root [dict get $balance_groups $group root]
    set short [expr { $target - [lindex [dict get $scenes slow] 1] }]
    if { abs($short) <= $balance_tolerance } {
      continue
    }

    # a group past the target by more than the tolerance gets its last delay cell made smaller
    if { $short < 0 } {
      if { ![dict exists $chains $group] || ![llength [dict get $chains $group]] } {
        continue
      }
      set last [lindex [dict get $chains $group] end]
      set master [[$last getMaster] getName]
      if { ![dict exists $smaller $master] } {
        continue
      }
      incr pending
      if { $round <= $balance_rounds } {
        replace_cell [$last getName] [dict get $smaller $master]
      }
      continue
    }
    # flip-flops that hang straight on the port's tree have no root of their own to delay; they
    # stay where the tree builder put them, and the tables below show by how much they are early
    if { $root eq "" } {
      if { $round == 1 } {
        puts [format "clock balance: group %s is %.3f ns early and has no root to delay" $group $short]
      }
      continue
    }
    incr pending
    if { $round > $balance_rounds } {
      continue
    }

    # a memory's buffer hangs below the tap, so it waits for the round after the tap's delay
    if { $round == 1 && [dict get $balance_groups $group kind] eq "memory" } {
      continue
    }
    # a block's clock pin and the tap's input take a strong buffer first, so that the delay cells
    # above it drive a small load and keep their measured delay
    if { [dict get $balance_groups $group kind] in {ungated block} && ![dict exists $chains $group] } {
      set name clkdly_[incr count]
      insert_buffer -load_pins [get_pins $root] -buffer_cell sg13g2_buf_8 -buffer_name $name -net_name ${name}_net
      set root_inst [$balance_block findInst [join [lrange [split $root /] 0 end-1] /]]
      set buffer [[[[$root_inst findITerm [lindex [split $root /] end]] getNet] getFirstOutput] getInst]
      dict set chains $group [list]
      set root "[$buffer getName]/A"
      dict set balance_groups $group root $root
      set short [expr { $short - 0.1 }]
    }
    while { $short > $balance_tolerance } {
      set chosen ""
      foreach { cell delay } $balance_cells {
        if { [dict exists $balance_measured $cell] } {
          set delay [dict get $balance_measured $cell]
        }
        if { $delay <= $short + $balance_tolerance } {
          set chosen $cell
          break
        }
      }
      if { $chosen eq "" } {
        break
      }
      set name clkdly_[incr count]
      insert_buffer -load_pins [get_pins $root] -buffer_cell $chosen -buffer_name $name -net_name ${name}_net
      set root_inst [$balance_block findInst [join [lrange [split $root /] 0 end-1] /]]
      set cell [[[$root_inst findITerm [lindex [split $root /] end]] getNet] getFirstOutput]
      lappend balance_inserted [$cell getInst]
      dict lappend chains $group [$cell getInst]
      set short [expr { $short - $delay }]
    }
  }
  if { !$pending } {
    break
  }
  if { $round > $balance_rounds } {
    error "clock balance: $pending groups still off the target after $balance_rounds rounds"
  }
  estimate_parasitics -placement

  # each delay cell's own delay at the slow corner, for the next round's choice
  set delays [dict create]
  foreach odb_inst $balance_inserted {
    set inst [get_cells [$odb_inst getName]]
    set input [balance_arrival [get_pins -of_objects $inst -filter "direction == input"] slow]
    set output [balance_arrival [get_pins -of_objects $inst -filter "direction == output"] slow]
    dict lappend delays [get_property $inst ref_name] [expr { $output - $input }]
  }
  dict for { cell values } $delays {
    dict set balance_measured $cell [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    puts [format "clock balance: %s measures %.3f ns at slow (%d cells)" $cell [dict get $balance_measured $cell] \
      [llength $values]]
  }
  set before [balance_table "round $round, target [format %.3f $target] ns at slow"]
}
balance_gating "after"
puts "clock balance: [llength $balance_inserted] delay cells inserted"
