# the memories' clock pins leave the clock net before the tree is built, so that the tree builder
# does not give them a short branch of their own; flow/post_cts.tcl hangs them on the register
# tree's leaves once it is built
if { [env_var_equals CLOCK_GATE_PLACE 1] } {
  source [file join [file dirname [info script]] clock_gate_place.tcl]
}

# the first cell other than a buffer or inverter between a clock net and its port, such as a
# clock gate; none for an ungated clock
proc clock_gate_above { net } {
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]] } {
    continue
  }
  set clock_net [[$inst findITerm A_CLK] getNet]
  if { $clock_net eq "NULL" } {
    error "memory clocks: [$inst getName] has no clock on A_CLK"
  }
  set gate [clock_gate_above $clock_net]
  if { $gate ne "" } {
    error "memory clocks: [$inst getName] is clocked through $gate"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne $clock_net || ![string match *CLK [[$iterm getMTerm] getName]] } {
      continue
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$clock_net getName]]
    $iterm disconnect
  }
}
if { ![llength $::memory_clock_pins] } {
  error "memory clocks: no memory clock pin found"
}
puts "memory clocks: [llength $::memory_clock_pins] clock pins taken off the clock nets"
