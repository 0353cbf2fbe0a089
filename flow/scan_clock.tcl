# the port that clocks a register, traced back through buffers, inverters and the kit's clock
# gates; a gate's test enable is scan_en, so the registers behind it shift with the others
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
    if { $driver eq "" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^sg13g2_s?lgcp_} $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^sg13g2_(buf|inv)_} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
