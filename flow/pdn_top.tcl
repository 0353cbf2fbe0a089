# supply nets, the memories' and lanes' own pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# numbers of the floorplan generator: the risers' pitch and offset
source $::env(FLOORPLAN_DIR)/taps.tcl
foreach tap $supply_taps {
  lassign $tap kind what value
  if { $what eq "risers" } {
    set riser_$kind $value
  }
}

# core grid: rails; TopMetal1 risers in the channels beside the lanes and straps in the south half,
# which the lanes cut; TopMetal2 east to west across the whole die, 10 um wide and 5 um apart, so
# that TM2.bR (5 um beside a line wider than 5 um) holds; at 5 um wide the top's drop reached 1.03%
# of VSS against its 1.0% share, four fifths of it on TopMetal2 within 100 um of the taps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 8.0 -spacing 6.0 -pitch $riser_pitch -offset $riser_offset
add_pdn_stripe -grid top -layer TopMetal1 -width 5.0 -pitch [expr { $riser_pitch / 5 }] \
  -offset [expr { $riser_offset + $riser_pitch / 10 }]
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -spacing 5.0 -pitch 40.0 -offset 7.5
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# lanes: their TopMetal1 pins joined from the TopMetal2 straps
define_pdn_grid -name lanes -macro -cells {feb_lane} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# ring memories: Metal5 straps across their Metal4 supply pins, joined to the TopMetal1 straps
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_2P_.*} -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -pitch 12.0 -spacing 4.0 -offset 2.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
