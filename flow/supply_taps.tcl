# supply taps: TopMetal2 pins from the outermost strap of each net to the die's north or south edge
source $::env(FLOORPLAN_DIR)/taps.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set half [expr { round(2.5 * $dbu) }]
set clearance [expr { round(5.0 * $dbu) }]
set count 0
set cuts 0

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

  # a stub of 5 um from the strap to the edge, as wide as TM2.bR allows without extra spacing,
  # centred on the 0.01 um grid so that its edges stay on the manufacturing grid
  set center [expr { round($x * $dbu / 10.0) * 10 }]
  set xl [expr { $center - $half }]
  set xh [expr { $center + $half }]
  if { $side eq "north" } {
    set yl [$strap yMin]
    set yh [$die yMax]
  } else {
    set yl [$die yMin]
    set yh [$strap yMax]
  }

  # the other net's straps between this strap and the edge are cut around the stub, with the
  # straps' own spacing on each side, and lose their vias there; they stay joined through the
  # risers on either side of the gap
  set gap_xl [expr { $xl - $clearance }]
  set gap_xh [expr { $xh + $clearance }]
  foreach other_swire [[$block findNet [expr { $net eq "VDD" ? "VSS" : "VDD" }]] getSWires] {
    foreach box [$other_swire getWires] {
      if { [$box xMax] <= $gap_xl || [$box xMin] >= $gap_xh || [$box yMax] <= $yl || [$box yMin] >= $yh } {
        continue
      }
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        if { [[$via getTopLayer] getName] eq "TopMetal2" } {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if { [$box getTechLayer] ne $layer } {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] bxl byl bxh byh shape
      odb::dbSBox_destroy $box
      if { $bxl < $gap_xl } {
        odb::dbSBox_create $other_swire $layer $bxl $byl $gap_xl $byh $shape
      }
      if { $bxh > $gap_xh } {
        odb::dbSBox_create $other_swire $layer $gap_xh $byl $bxh $byh $shape
      }
      incr cuts
    }
  }
  odb::dbSBox_create $swire $layer $xl $yl $xh $yh STRIPE

  set bterm [odb::dbBTerm_create $supply "${net}_${side}_[incr count]"]
  $bterm setSigType [$supply getSigType]
  $bterm setIoType INOUT
  set pin [odb::dbBPin_create $bterm]
  $pin setPlacementStatus FIRM
  odb::dbBox_create $pin $layer $xl $yl $xh $yh
  puts "tap $net on the $side edge at [format %.2f [expr { $center / double($dbu) }]] um"
}
puts "taps: $count pins, $cuts strap pieces cut around stubs"

source [file join [file dirname [info script]] check_grid.tcl]
