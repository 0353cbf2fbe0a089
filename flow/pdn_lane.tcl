# supply nets, the memories' own pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails and TopMetal1 straps, which are the lane's supply pins
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 5.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# memories: Metal5 straps across their Metal4 supply pins, joined to the TopMetal1 straps
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 12.0 -spacing 4.0 -offset 2.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

