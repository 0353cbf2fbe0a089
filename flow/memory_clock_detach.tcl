# the memories' clock pins leave the clock net before the tree is built, so that the tree builder
# does not give them a short branch of their own; flow/post_cts.tcl hangs them on the register
# tree's leaves once it is built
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
