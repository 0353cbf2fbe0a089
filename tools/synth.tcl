# gatesyn script: every input comes from the environment that tools.mk sets
proc words { name } {
  if { [info exists ::env($name)] } { return [string trim $::env($name)] }
  return {}
}

set_thread_count $::env(NUM_CORES)

# libraries: standard cells first, since the first sets the units, then the macros
read_liberty -dont_use [words SYNTH_DONT_USE] {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_port_buffer -none

# registers keep their names and stored values, so the sign-off and equivalence checks pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sources {}
foreach module [words SYNTH_BLACKBOXES] {
  lappend sources -blackbox $module
}
read_rtl -top $::env(SYNTH_TOP) {*}$sources {*}$::env(SYNTH_SOURCES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

set out $::env(SYNTH_OUT_DIR)
file mkdir $out/stages
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
write_netlist $out/$::env(SYNTH_TOP).v
