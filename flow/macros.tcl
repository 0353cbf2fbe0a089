# macro places from the floorplan generator, fixed before the macro placer runs
source $::env(FLOORPLAN_DIR)/macros.tcl

set block [ord::get_db_block]
foreach place $macro_places {
  lassign $place name x y orientation halo
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus LOCKED
  puts "macro $name at $x $y $orientation"
}
