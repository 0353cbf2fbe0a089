# halos as hard blockages, clipped to the core
source $::env(FLOORPLAN_DIR)/macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the macro placer's soft blockages would keep the registers out of the channels between memories
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    odb::dbBlockage_destroy $blockage
  }
}

foreach place $macro_places {
  lassign $place name x y orientation halo
  set box [[$block findInst $name] getBBox]
  set margin [expr { round($halo * $dbu) }]
  set xl [expr { max([$box xMin] - $margin, [$core xMin]) }]
  set yl [expr { max([$box yMin] - $margin, [$core yMin]) }]
  set xh [expr { min([$box xMax] + $margin, [$core xMax]) }]
  set yh [expr { min([$box yMax] + $margin, [$core yMax]) }]
  odb::dbBlockage_create $block $xl $yl $xh $yh
  puts "halo of $halo um around $name"
}
