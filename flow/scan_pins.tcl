# the top's chains on clk were stitched on the rough placement before the pins were placed, so
# after global placement each of their ports moves along the south edge to its chain's end
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set track [expr { round(0.48 * $dbu) }]

# places taken on the south edge
set taken {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if { [$box yMin] == 0 } {
      lappend taken [list [$bterm getName] [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    }
  }
}

# the flop at a port's end of the chain, through the buffers and inverters that placement may
# have put on it
proc chain_end_x { bterm } {
  set net [$bterm getNet]
  for { set depth 0 } { $depth < 20 } { incr depth } {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] } {
        if { $pin eq "SCD" } {
          set box [$inst getBBox]
          return [expr { ([$box xMin] + [$box xMax]) / 2 }]
        }
        if { [string match sg13g2_buf* $master] } {
          set next [[$inst findITerm X] getNet]
        } elseif { [string match sg13g2_inv* $master] } {
          set next [[$inst findITerm Y] getNet]
        }
      } elseif { [$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] } {
        if { [string match sg13g2_sdf* $master] } {
          set box [$inst getBBox]
          return [expr { ([$box xMin] + [$box xMax]) / 2 }]
        }
        if { [string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] } {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    if { $next eq "" } {
      set seen [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] }]
      error "scan pins: no chain end on [$bterm getName], [$net getName] reaches $seen"
    }
    set net $next
  }
  error "scan pins: no chain end on [$bterm getName]"
}

foreach { clock first count } $::env(SCAN_CHAINS) {
  if { $clock ne "clk" } {
    continue
  }
  for { set chain $first } { $chain < $first + $count } { incr chain } {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set bterm [$block findBTerm $port]
      set x [expr { round([chain_end_x $bterm] / double($track)) * $track }]

      # the nearest free track, two tracks clear of every other pin
      for { set step 0 } { $step < 1000 } { incr step } {
        set candidate [expr { $x + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $track }]
        set clear 1
        foreach other $taken {
          if { [lindex $other 0] ne $port && abs([lindex $other 1] - $candidate) < 2 * $track } {
            set clear 0
          }
        }
        if { $clear } {
          break
        }
      }
      place_pin -pin_name $port -layer Metal2 -location [list [expr { $candidate / double($dbu) }] 0] \
        -pin_size {0.2 0.72} -force_to_die_boundary
      lappend taken [list $port $candidate]
      puts "scan pins: $port at [expr { $candidate / double($dbu) }] um"
    }
  }
}
