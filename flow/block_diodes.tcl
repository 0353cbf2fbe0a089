# a diode beside each input of a lane: the lane's abstract carries the metal inside it, which
# counts toward the input net's cumulative antenna ratio, and the repair after routing misses it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "feb_lane" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set cell [odb::dbInst_create $block $diode lane_diode_[incr count]]
    $cell setLocation $x [expr { $y - round(8 * $dbu) }]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
  }
}

global_connect
detailed_placement
check_placement -verbose
puts "lane input diodes: $count"
