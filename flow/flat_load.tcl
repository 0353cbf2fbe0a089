# the top linked with its blocks' own netlists, so that the hierarchy is timed flat, with the
# kit's views for one corner, each level's extracted parasitics and one mode's constraints
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# layout cells that the netlists leave out
# the antenna diodes are in the DEF and the parasitics but not in the netlists, so they are put
# back on their nets, or their pin loads are lost
proc add_layout_cell { name master connections } {
  make_instance $name $master
  foreach { pin net } $connections {
    if { [get_nets -quiet $net] eq "" || ![connect_pin $net $name/$pin] } {
      error "flat: cannot connect $name/$pin to net $net"
    }
  }
}
source $::env(FLAT_LAYOUT_CELLS)

# the blocks' instances
foreach block $::env(FLAT_BLOCKS) {
  if { [get_cells -quiet $block] eq "" } {
    error "flat: no instance $block in $::env(FLAT_TOP)"
  }
}

proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach block $::env(FLAT_BLOCKS) {
    read_spef -path $block $::env(FLAT_BLOCK_SPEF)
  }
}
read_parasitics

# drivers without parasitics, other than those that drive nothing (unread inputs, unused memory
# outputs)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set driver [get_ports -quiet $name]
  if { $driver eq "" } {
    set driver [get_pins -quiet $name]
  }
  if { $driver eq "" } {
    error "flat: unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $driver]
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
    lappend unannotated $name
  }
}
if { [llength $unannotated] } {
  error "flat: [llength $unannotated] loaded drivers have no parasitics, such as [lrange $unannotated 0 4]"
}

# the constraints on the built tree; their slew limits and the registers that port budgets
# count from are noted as they are set
set ::flat_transitions {}
proc note_transition { command operation } {
  lappend ::flat_transitions [lrange $command 1 end]
}
set ::flat_references {}
proc note_reference { command operation } {
  set at [lsearch -exact $command -clock]
  if { $at < 0 } {
    return
  }
  set clock [lindex $command [expr { $at + 1 }]]
  set at [lsearch -exact $command -reference_pin]
  set pin [expr { $at < 0 ? "none" : [get_full_name [lindex $command [expr { $at + 1 }]]] }]
  dict set ::flat_references [get_full_name [get_clocks $clock]] $pin 1
}
trace add execution set_max_transition enter note_transition
trace add execution set_input_delay enter note_reference
trace add execution set_output_delay enter note_reference
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
trace remove execution set_max_transition enter note_transition
trace remove execution set_input_delay enter note_reference
trace remove execution set_output_delay enter note_reference
set_propagated_clock [all_clocks]

# a load that is set after the parasitics is timed wrongly until they are read again
read_parasitics

# every block's registers reached by a clock, or the block was not linked from its netlist
foreach block $::env(FLAT_BLOCKS) {
  set clocked 0
  foreach pin [all_registers -clock_pins] {
    if { [string match $block/* [get_full_name $pin]] && [llength [get_property $pin clocks]] } {
      incr clocked
    }
  }
  if { !$clocked } {
    error "flat: no register of $block is reached by a clock"
  }
  puts "flat: $block has $clocked clocked register pins"
}
