# pin sides and stretches from the floorplan generator
source $::env(FLOORPLAN_DIR)/pins.tcl

set block [ord::get_db_block]
set bits [dict create]
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  regsub {\[[0-9]+\]$} [$bterm getName] {} base
  dict lappend bits $base [$bterm getName]
}

foreach group $pin_groups {
  lassign $group side low high names
  set pins {}
  foreach name $names {
    if { [dict exists $bits $name] } {
      lappend pins {*}[dict get $bits $name]
    } elseif { [$block findBTerm $name] ne "NULL" } {
      lappend pins $name
    } else {
      error "pins: no port $name"
    }
  }
  set_io_pin_constraint -pin_names $pins -region $side:$low-$high
}
