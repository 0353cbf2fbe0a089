# each of the kit's clock gates moves to the centre of the registers that its gated clock drives,
# so that its own tree starts among its sinks and the ungated clock carries one wire to it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# sinks behind a gated clock, through any buffers and inverters that placement added
proc clock_gate_sinks { net } {
  set sinks {}
  set queue [list $net]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv)_} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set gates {}
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_s?lgcp_} [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}

set moves {}
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  if { $net eq "NULL" } {
    error "clock gates: [$gate getName] drives nothing"
  }
  set sinks [clock_gate_sinks $net]
  if { ![llength $sinks] } {
    error "clock gates: [$gate getName] has no sink on [$net getName]"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  set count [llength $sinks]
  set master [$gate getMaster]
  set x [expr { round($sum_x / double($count) - [$master getWidth] / 2.0) }]
  set y [expr { round($sum_y / double($count) - [$master getHeight] / 2.0) }]
  lassign [$gate getLocation] old_x old_y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend moves [list $gate $count $old_x $old_y]
}

if { [llength $gates] } {
  detailed_placement
}

foreach move $moves {
  lassign $move gate count old_x old_y
  lassign [$gate getLocation] x y
  set distance [expr { (abs($x - $old_x) + abs($y - $old_y)) / double($dbu) }]
  puts [format "clock gates: %s, %d sinks, moved %.1f um from (%.1f, %.1f) to (%.1f, %.1f)" \
    [$gate getName] $count $distance [expr { $old_x / double($dbu) }] [expr { $old_y / double($dbu) }] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
puts "clock gates: [llength $gates] placed among their sinks"
