# mux-D scan flops in place of the plain ones, on the clocks that have chains
source [file join [file dirname [info script]] scan_clock.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clocks [dict create]
foreach {clock first count} $::env(SCAN_CHAINS) {
  dict set clocks $clock 0
}

set enable [[$block findBTerm scan_en] getNet]
set unchained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $twins $master] } {
    continue
  }
  set clock [scan_clock_of $inst]
  if { ![dict exists $clocks $clock] } {
    incr unchained
    continue
  }

  # the scan twin has two pins more, so the flop is built anew under its own name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable
  dict incr clocks $clock
}

dict for {clock count} $clocks {
  puts "scan: $count flops on $clock swapped to scan flops"
}
puts "scan: $unchained flops on other clocks left out"
