# checks of a placed level for CI: constraints, macro placement and supply connections.
# Constraint faults are printed as the timer's warnings; make fails on them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# the constraints as written, so that a name that matches nothing is warned of
puts "check: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
check_setup -verbose

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set faults 0

# macros: fixed, inside the core, on the grid and apart
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "check: macro $name is [$inst getPlacementStatus]"
    incr faults
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
       || [$box yMax] > [$core yMax] } {
    puts "check: macro $name lies outside the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if { $x % $grid || $y % $grid } {
    puts "check: macro $name is off the manufacturing grid"
    incr faults
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getName] >= [$second getName] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      puts "check: macros [$first getName] and [$second getName] overlap"
      incr faults
    }
  }
}
check_placement -verbose

# supplies: every supply pin on its net, and each net's shapes joined
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    puts "check: $net: $message"
    incr faults
  }
}

puts "check: [llength $macros] macros, $faults faults"
if { $faults } {
  exit 1
}
