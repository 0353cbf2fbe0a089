# the routed lane's abstract for one corner: its timing model, and the LEF with the slow corner.
# One corner a session, since with several loaded every model takes the slow clock to output.
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_DIR)
set name $::env(DESIGN_NAME)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)

# the constraints without driving cells, which the model would count into every arc, on the
# built tree with the routed lane's extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ABSTRACT_SPEF)
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
