# the top's clk: a trunk from the port in the south-west corner to the middle of the channel
# band, then an H-tree to the four lanes' clock pins. The top's own registers and the ring
# memories hang on a tap at the H-tree's root, the clock gates on a second tap beside it, and the
# tree builder builds below those taps and below each gate only
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::buffer [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_nets {}
set port_net [[$::block findBTerm clk] getNet]

proc um { value } {
  return [expr {round($value * $::dbu)}]
}

proc trunk_buffer { name x y input } {
  set inst [odb::dbInst_create $::block $::buffer $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_nets [$output getName]
  return $output
}

# sinks: the lanes' clock pins, the clock gates' clock pins, and everything else
set clock_gates [get_cells -quiet -filter "is_clock_gate == 1" *]
set gate_insts [lmap gate $clock_gates { sta::sta_to_db_inst $gate }]
set lane_pins {}
set gate_pins {}
set other_sinks {}
foreach iterm [$port_net getITerms] {
  if { [[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] getName] eq "feb_lane" } {
    lappend lane_pins $iterm
  } elseif { [lsearch -exact $gate_insts [$iterm getInst]] >= 0 } {
    lappend gate_pins $iterm
  } else {
    lappend other_sinks $iterm
  }
  $iterm disconnect
}
if { [llength $lane_pins] != 4 } {
  error "clock trunk: expected four lane clock pins, found [llength $lane_pins]"
}

# the band's middle, between the ring memories' top halo and the lanes' bottom halo
set ring_top 0
set lane_bottom 1e9
set lane_x {}
foreach inst [$::block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if { $master eq "feb_lane" } {
    set lane_bottom [expr {min($lane_bottom, [$box yMin] / double($::dbu))}]
  } elseif { [[$inst getMaster] isBlock] } {
    set ring_top [expr {max($ring_top, [$box yMax] / double($::dbu))}]
  }
}
set band_y [expr {round(($ring_top + $lane_bottom) / 2.0)}]

# the lanes' pins, west to east
set pins {}
foreach iterm $lane_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pins [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $iterm]
}
set pins [lsort -real -index 0 $pins]
set root_x [expr {([lindex $pins 1 0] + [lindex $pins 2 0]) / 2.0}]

# trunk: north from the port, then east along the band's middle, a buffer at most 400 um apart
set port_box [[lindex [[$::block findBTerm clk] getBPins] 0] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $::dbu}]
set length [expr {$band_y + ($root_x - $start_x)}]
set count [expr {int(ceil($length / 400.0))}]
set step [expr {$length / $count}]
set net $port_net
for { set index 1 } { $index < $count } { incr index } {
  set distance [expr {$index * $step}]
  if { $distance <= $band_y } {
    set point [list $start_x $distance]
  } else {
    set point [list [expr {$start_x + $distance - $band_y}] $band_y]
  }
  set net [trunk_buffer clk_trunk_$index {*}$point $net]
}
set root [trunk_buffer clk_root $root_x $band_y $net]

# H-tree: a buffer halfway to each branch point, one at each branch point between two lanes,
# and one under each lane's pin
set leaf_y [expr {$lane_bottom - 20.0}]
foreach side {0 1} {
  set first [lindex $pins [expr {2 * $side}]]
  set second [lindex $pins [expr {2 * $side + 1}]]
  set branch_x [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}]
  set half [trunk_buffer clk_h${side} [expr {($root_x + $branch_x) / 2.0}] $band_y $root]
  set branch [trunk_buffer clk_h${side}_branch $branch_x $band_y $half]
  foreach pin [list $first $second] {
    set lane [[[lindex $pin 2] getInst] getName]
    set leaf [trunk_buffer clk_${lane} [lindex $pin 0] $leaf_y $branch]
    [lindex $pin 2] connect $leaf
  }
}

# the tap for the top's own registers and the ring memories, whose clock pins then wait for the
# register tree (flow/memory_clock_detach.tcl)
set tap [trunk_buffer clk_tap $root_x [expr {$band_y - 10.0}] $root]
foreach iterm $other_sinks {
  $iterm connect $tap
}

# the clock gates take clk from a tap of their own at the root, not from the register tree's
# leaves, because each gated branch adds the gate and a tree of its own below it
if { [llength $gate_pins] } {
  set gate_tap [trunk_buffer clk_gate_tap $root_x [expr {$band_y - 20.0}] $root]
  foreach iterm $gate_pins {
    $iterm connect $gate_tap
  }
}

# trunk and H-tree wires at three times the minimum width, with double spacing
create_ndr -name clock_trunk -width {Metal2:Metal5 0.6 TopMetal1 4.92} -spacing {Metal2:Metal5 0.42 TopMetal1 3.28}
foreach name [concat [[[[ord::get_db_block] findBTerm clk] getNet] getName] $::trunk_nets] {
  if { $name ni {clk_tap_net clk_gate_tap_net} } {
    assign_ndr -ndr clock_trunk -net $name
  }
}
puts "clock trunk: [llength $::trunk_nets] buffers, band at $band_y um, root at $root_x um, [llength $gate_pins] clock gates on their own tap"

source [file join [file dirname [info script]] memory_clock_detach.tcl]

# the tree builder builds only the nets that it is given, so the gates' tap and each gate's
# output net on clk or hclk join the list; CTS_ARGS is read after this script
set clock_args $::env(CTS_ARGS)
set at [lsearch -exact $clock_args -clk_nets]
if { $at < 0 } {
  error "clock gates: CTS_ARGS has no -clk_nets"
}
set clock_nets [lindex $clock_args [expr { $at + 1 }]]
set gated_nets {}
if { [llength $gate_pins] } {
  lappend clock_nets clk_gate_tap_net
}
foreach gate $clock_gates {
  set name [get_full_name $gate]
  set domains {}
  foreach clock [get_property [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] clocks] {
    lappend domains [get_full_name $clock]
  }
  if { [lsearch -exact $domains clk] < 0 && [lsearch -exact $domains hclk] < 0 } {
    error "clock gates: $name is on [expr { [llength $domains] ? $domains : {no clock} }], not clk or hclk"
  }
  set net [[[sta::sta_to_db_inst $gate] findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    error "clock gates: $name drives nothing"
  }
  set net [$net getName]
  if { [lsearch -exact $clock_nets $net] < 0 } {
    lappend clock_nets $net
    lappend gated_nets $net
  }
  puts "clock gates: $name on [join $domains ,], its tree on $net"
}
lset clock_args [expr { $at + 1 }] $clock_nets
set ::env(CTS_ARGS) $clock_args
puts "clock gates: [llength $gated_nets] gated nets added to the tree builder's list"
