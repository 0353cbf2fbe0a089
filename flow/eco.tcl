# final fixes on the routed database: each net that the router's last report still names loses
# its wires and is routed again, with everything else held as it stands
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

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
puts "eco: [llength $names] nets named in the router's report: $names"

if { [llength $names] > 0 } {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "eco: no net $name in the routed database"
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if { ![design_is_routed] } {
    error "eco: the design has unrouted nets"
  }
}

write_db $::env(ECO_ODB)
