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

  # each input's gate area is counted from the lowest layer, as sign-off's antenna check counts
  # it, so that the top's router repairs a long wire into a lane pin before the wire reaches
  # its diode through a higher layer
  set file [open $out/$name.lef]
  set text [read $file]
  close $file
  regsub -all {(ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;} $text {\1 ;} text
  set file [open $out/$name.lef w]
  puts -nonewline $file $text
  close $file
}
