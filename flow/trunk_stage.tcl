# the top's last layout stage: the clock trunk's tapers away from pins back at the trunk's rule
# (flow/trunk_width.tcl), on the database that the ECO stage saved; TRUNK_RULE names the rule and
# TRUNK_ODB receives the result
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] trunk_width.tcl]
widen_trunk $::env(TRUNK_RULE) 3.0
if { ![design_is_routed] } {
  error "trunk: the design has unrouted nets"
}
write_db $::env(TRUNK_ODB)
