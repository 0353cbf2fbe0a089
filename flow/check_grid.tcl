# every supply net reaches its pins, memories' pins included
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
