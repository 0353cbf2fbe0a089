# the top's last layout stage: the clock trunk's tapers away from pins back at the trunk's rule,
# and signal wires kept at the rule's spacing from it (flow/trunk_width.tcl), on the database that
# the ECO stage saved; TRUNK_RULE names the rule and TRUNK_ODB receives the result
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] trunk_width.tcl]
widen_trunk $::env(TRUNK_RULE) 3.0

# a taper that cannot widen or move because a supply shape stands beside its jog: the trunk net is
# routed again with a blockage over the shape and the rule's spacing round it, so that the router
# puts the jog elsewhere; the blockages go once it is routed, and the tapers are widened again
set rerouted_trunks {}
foreach round {1 2} {
  if { [llength $::trunk_narrow] == 0 } {
    break
  }
  set block [ord::get_db_block]
  set spacings [dict create]
  foreach entry [[$block findNonDefaultRule $::env(TRUNK_RULE)] getLayerRules] {
    dict set spacings [[$entry getLayer] getName] [$entry getSpacing]
  }
  set blockages {}
  set names {}
  foreach item $::trunk_narrow {
    lassign $item name layer_name box
    lassign $box x0 y0 x1 y1
    set margin [dict get $spacings $layer_name]
    lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] [expr { $y1 + $margin }]]
    lappend names $name
  }
  set names [lsort -unique $names]
  lappend rerouted_trunks {*}$names
  puts "trunk: [llength $names] trunk nets routed again beside [llength $blockages] supply shapes"
  global_route -start_incremental
  foreach name $names {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_trunk_drc.rpt -droute_end_iter 64 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  widen_trunk $::env(TRUNK_RULE) 3.0
  puts "trunk: [llength $::trunk_narrow] tapers left narrow beside a supply shape after round $round"
}

# signal wires too close to the trunk
# The router keeps them only at the technology's spacing, so each such net is routed again with
# thin blockages beside the trunk wire, which go once it is routed.
set places [trunk_close_places $::env(TRUNK_RULE) 3.0]
puts "trunk: [llength $places] places where a signal wire comes closer than the rule's spacing"
set routed {}
foreach round {1 2 3} {
  if { [llength $places] == 0 } {
    break
  }
  set blockages [trunk_keepout $places $::env(TRUNK_RULE)]
  set names [lsort -unique [lmap place $places { lindex $place 0 }]]
  puts "trunk: [llength $names] nets routed again beside [llength $blockages] blockages"
  lappend routed {*}$names
  global_route -start_incremental
  foreach name $names {
    odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_trunk_drc.rpt -droute_end_iter 64 -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }

  # the router writes the trunk's jogs beside supply vias as tapers again
  widen_trunk $::env(TRUNK_RULE) 3.0
  set places [trunk_close_places $::env(TRUNK_RULE) 3.0]
  puts "trunk: [llength $places] places left after round $round"
}

# antennas of the nets routed again; the lanes' inputs that the ECO stage could not repair are
# left as they are
set broken 0
foreach name [lsort -unique [concat $routed $rerouted_trunks]] {
  incr broken [check_antennas -net $name]
}
if { $broken } {
  remove_fillers
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_trunk_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}
if { ![design_is_routed] } {
  error "trunk: the design has unrouted nets"
}
write_db $::env(TRUNK_ODB)
