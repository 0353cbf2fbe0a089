# the test access port's logic stands beside its pins on the south edge, west of the register
# port's pins: a fence from the core's south edge, ending just east of the TAP's pins, holds every
# cell of u_tap, so that the placer does not pull the TAP towards the memory BIST controller, to
# which it speaks only through synchronizers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_pins { tck tms tdi tdo tdo_en trst_n }
set tap_width 230.0
set tap_height 150.0

set xs {}
foreach name $tap_pins {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "tap region: no port $name"
  }
  set box [$bterm getBBox]
  lappend xs [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
}
set east [expr { int([tcl::mathfunc::max {*}$xs] + 10.0 * $dbu) }]
set west [expr { int($east - $tap_width * $dbu) }]
set core [$block getCoreArea]
set south [$core yMin]
set north [expr { int($south + $tap_height * $dbu) }]

set insts {}
foreach inst [$block getInsts] {
  if { [string match u_tap.* [$inst getName]] } {
    lappend insts $inst
  }
}
if { ![llength $insts] } {
  error "tap region: no cell of u_tap"
}

set region [odb::dbRegion_create $block tap_region]
odb::dbBox_create $region $west $south $east $north
set group [odb::dbGroup_create $region tap_group]
foreach inst $insts {
  $group addInst $inst
}
puts [format "tap region: %d cells of u_tap in %.1f to %.1f um east, %.1f to %.1f um north" [llength $insts] \
  [expr { $west / double($dbu) }] [expr { $east / double($dbu) }] [expr { $south / double($dbu) }] \
  [expr { $north / double($dbu) }]]
