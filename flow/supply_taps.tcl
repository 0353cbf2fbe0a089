# supply taps: TopMetal2 pins from the outermost strap of each net to the die's north or south edge
source $::env(FLOORPLAN_DIR)/taps.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set half [expr { round(2.5 * $dbu) }]
set count 0

foreach tap $supply_taps {
  lassign $tap net side x
  if { $net ni {VDD VSS} } {
    continue
  }
  set supply [$block findNet $net]

  # the strap of this net nearest the edge
  set best ""
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] ne $layer } {
        continue
      }
      if { $best eq "" || ($side eq "north" && [$box yMax] > [lindex $best 1])
           || ($side eq "south" && [$box yMin] < [lindex $best 1]) } {
        set best [list $swire [expr { $side eq "north" ? [$box yMax] : [$box yMin] }] $box]
      }
    }
  }
  if { $best eq "" } {
    error "taps: no TopMetal2 strap on $net"
  }
  lassign $best swire edge strap

  # a stub of 5 um from the strap to the edge, as wide as TM2.bR allows without extra spacing
  set center [expr { round($x * $dbu) }]
  set xl [expr { $center - $half }]
  set xh [expr { $center + $half }]
  if { $side eq "north" } {
    set yl [$strap yMin]
    set yh [$die yMax]
  } else {
    set yl [$die yMin]
    set yh [$strap yMax]
  }
  odb::dbSBox_create $swire $layer $xl $yl $xh $yh STRIPE

  set bterm [odb::dbBTerm_create $supply "${net}_${side}_[incr count]"]
  $bterm setSigType [$supply getSigType]
  $bterm setIoType INOUT
  set pin [odb::dbBPin_create $bterm]
  $pin setPlacementStatus FIRM
  odb::dbBox_create $pin $layer $xl $yl $xh $yh
  puts "tap $net on the $side edge at [format %.1f $x] um"
}

source [file join [file dirname [info script]] check_grid.tcl]
