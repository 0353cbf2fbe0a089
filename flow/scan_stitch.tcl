# scan chains stitched by location after the first global placement
source [file join [file dirname [info script]] scan_clock.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr { 10 * $dbu }]

# scan flops by clock, with their places
set flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops [scan_clock_of $inst] [list $inst $x $y]
}

# a u-turn through a strip: north along its west half, back south along its east half
proc scan_order { members band } {
  set members [lsort -integer -index 1 $members]
  set half [expr { [llength $members] / 2 }]
  set west {}
  foreach member [lrange $members 0 [expr { $half - 1 }]] {
    lassign $member inst x y
    set row [expr { $y / $band }]
    lappend west [list $inst $row [expr { $row % 2 ? -$x : $x }]]
  }
  set east {}
  foreach member [lrange $members $half end] {
    lassign $member inst x y
    set row [expr { $y / $band }]
    lappend east [list $inst $row [expr { $row % 2 ? $x : -$x }]]
  }
  set west [lsort -integer -index 2 $west]
  set west [lsort -integer -index 1 $west]
  set east [lsort -integer -index 2 $east]
  set east [lsort -integer -decreasing -index 1 $east]
  return [lmap member [concat $west $east] { lindex $member 0 }]
}

proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "scan: no port $name"
  }
  return $bterm
}

proc scan_output_net { block inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

foreach {clock first count} $::env(SCAN_CHAINS) {
  if { ![dict exists $flops $clock] } {
    error "scan: no scan flops on $clock"
  }
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set total [llength $members]
  if { $total > $count * $::env(SCAN_MAX_LENGTH) } {
    error "scan: $total flops on $clock need more than $count chains"
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set low [expr { $chain * $total / $count }]
    set high [expr { ($chain + 1) * $total / $count - 1 }]
    set order [scan_order [lrange $members $low $high] $band]

    # no chain ends on a synchronizer's first stage
    set tail [lindex $order end]
    if { [string match $::env(SCAN_SYNC_FIRST) [$tail getName]] } {
      set order [linsert [lrange $order 0 end-1] end-1 $tail]
    }

    set index [expr { $first + $chain }]
    set previous [[scan_port_net $block "scan_in\[$index\]"] getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      [scan_port_net $block "scan_in\[$index\]"] connect $previous
    }
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [scan_output_net $block $inst]
    }

    # the tail drives scan_out in place of the tie cell
    set out [scan_port_net $block "scan_out\[$index\]"]
    set old [$out getNet]
    if { $old ne "NULL" } {
      $out disconnect
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if { [string match sg13g2_tie* [[$driver getMaster] getName]] } {
          odb::dbInst_destroy $driver
        }
      }
      if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
        odb::dbNet_destroy $old
      }
    }
    $out connect $previous
    puts "scan: chain $index on $clock, [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
}
