# final fixes on the routed database: electrical and timing repair on the extracted wires, and a
# new route for every net whose cells changed or whose wires the router's report still names
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc eco_report { stage } {
  foreach corner {slow fast} {
    puts "eco: $stage, $corner: setup [format %.3f [worst_slack -max -corner $corner]] ns,\
      hold [format %.3f [worst_slack -min -corner $corner]] ns"
  }
  report_check_types -max_slew -max_capacitance -violators
}

# extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/before.spef
read_spef $::env(ECO_DIR)/before.spef
eco_report "routed"

# nets named in the router's report
set names {}
set report [open $::env(ECO_DRC_REPORT)]
while { [gets $report line] >= 0 } {
  if { ![regexp {srcs:(.*)$} $line -> sources] } {
    continue
  }
  foreach source $sources {
    if { [regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $names } {
      lappend names $name
    }
  }
}
close $report
puts "eco: [llength $names] nets named in the router's report"

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# repair, with the flow's capacitance, slew and hold margins; setup keeps ECO_SETUP_MARGIN (0.15 ns
# unless the level sets it) for the paths into and out of the lanes, which flat timing reads about
# 0.1 ns worse than the lanes' views, and the port buffers stay, since sign-off wants one between
# each port and its logic
set cap_margin [expr { [info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0 }]
set slew_margin [expr { [info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0 }]
set hold_margin [expr { [info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0 }]
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.15 }]
remove_fillers
global_route -start_incremental

# the repair buffers no routed net, and sizes its driver only; where a level sets ECO_SLOW_NET_PCT,
# each net with a pin whose slew on the extracted wires exceeds that share of the Liberty limit
# loses its wire first, so that the repair may buffer it, and is routed again with the others
if { [info exists ::env(ECO_SLOW_NET_PCT)] } {
  set limit_ns [expr { $::env(ECO_SLOW_NET_PCT) / 100.0 * 2.5074 }]
  set_max_transition $limit_ns [current_design]
  report_check_types -max_slew -violators > $::env(ECO_DIR)/slow_pins.rpt
  set_max_transition 100 [current_design]
  set slow_nets {}
  set file [open $::env(ECO_DIR)/slow_pins.rpt]
  while { [gets $file line] >= 0 } {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
      if { $net ne "" && [get_full_name $net] ni $slow_nets } {
        lappend slow_nets [get_full_name $net]
      }
    }
  }
  close $file
  foreach name $slow_nets {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $slow_nets] nets with a pin slower than [format %.2f $limit_ns] ns lose their wires before the repair"
}
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal

# a buffer between each data input and its logic, which sign-off wants; the placer's port buffers
# leave out an input that timing repair has since folded into a gate
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
       || [$bterm getName] in $clock_ports } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { ![string match sg13g2_buf_* $master] && $master ne "sg13g2_antennanp" } {
      set bare 1
    }
  }
  if { $bare } {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name port_buffer
    puts "eco: buffer after input [$bterm getName]"
  }
}
detailed_placement

# nets of every new, resized or moved cell lose their wires
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getName] ni $names } {
      lappend names [$net getName]
    }
  }
}
puts "eco: [llength $names] nets routed again"
foreach name $names {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# route, then one round of antenna repair on what the new wires broke
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
if { [check_antennas] } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

# the result, on its own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/after.spef
read_spef $::env(ECO_DIR)/after.spef
eco_report "after the ECO"
write_db $::env(ECO_ODB)
