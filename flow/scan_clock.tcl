# the port that clocks a register, traced back through buffers and inverters
proc scan_clock_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]] } {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
