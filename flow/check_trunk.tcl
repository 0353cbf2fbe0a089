# the routed width and the rule of every segment of the clock trunk and H-tree, against three times
# the technology LEF's minimum width and twice its minimum spacing; the database, the LEF and the
# rule's name come in TRUNK_ODB, TRUNK_TECH_LEF and TRUNK_RULE, and TRUNK_NETS, where set, receives
# the trunk's nets and each layer's spacing for scripts/check_trunk_spacing.py
set width_factor 3.0
set spacing_factor 2.0
set failed 0

proc judge { ok item detail } {
  global failed
  if { !$ok } {
    incr failed
  }
  puts "[expr { $ok ? "PASS" : "FAIL" }]  $item: $detail"
}

proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

# minimum width and spacing of each routing layer; a spacing table's first entry is its least
proc read_minimums { path } {
  set file [open $path]
  set layer ""
  set routing 0
  set table 0
  while { [gets $file line] >= 0 } {
    set words [string map {";" " ; "} $line]
    set words [regexp -all -inline {\S+} $words]
    if { [llength $words] == 0 } {
      continue
    }
    set key [lindex $words 0]
    if { $key eq "LAYER" && [llength $words] == 2 } {
      set layer [lindex $words 1]
      set routing 0
      set table 0
    } elseif { $layer eq "" } {
      continue
    } elseif { $key eq "END" && [lindex $words 1] eq $layer } {
      set layer ""
    } elseif { $key eq "TYPE" } {
      set routing [expr { [lindex $words 1] eq "ROUTING" }]
    } elseif { !$routing } {
      continue
    } elseif { $key eq "SPACINGTABLE" } {
      set table 1
    } elseif { $table && $key eq "WIDTH" } {
      if { ![info exists ::min_spacing($layer)] } {
        set ::min_spacing($layer) [lindex $words 2]
      }
      if { [lsearch $words ";"] >= 0 } {
        set table 0
      }
    } elseif { $table } {
      continue
    } elseif { $key eq "MINWIDTH" || ($key eq "WIDTH" && ![info exists ::min_width($layer)]) } {
      set ::min_width($layer) [lindex $words 1]
    } elseif { $key eq "SPACING" && ![info exists ::min_spacing($layer)] } {
      set ::min_spacing($layer) [lindex $words 1]
    }
  }
  close $file
  if { [array size ::min_width] == 0 } {
    error "no routing layer widths in $path"
  }
}

if { [catch {
  foreach name {TRUNK_ODB TRUNK_TECH_LEF TRUNK_RULE} {
    if { ![info exists ::env($name)] } {
      error "$name is not set"
    }
  }
  read_minimums $::env(TRUNK_TECH_LEF)
  if { ![file isfile $::env(TRUNK_ODB)] } {
    error "no database at $::env(TRUNK_ODB)"
  }
  read_db $::env(TRUNK_ODB)
  set block [ord::get_db_block]
  if { $block eq "NULL" } {
    error "$::env(TRUNK_ODB) holds no block"
  }
} message] } {
  puts "FAIL  inputs: $message"
  puts "clock trunk: not judged"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set rule_name $::env(TRUNK_RULE)

# trunk nets: those that carry the rule, and the net from the clock port to the first of them
set rule "NULL"
foreach candidate [$block getNonDefaultRules] {
  if { [$candidate getName] eq $rule_name } {
    set rule $candidate
  }
}
set trunk {}
foreach net [$block getNets] {
  set net_rule [$net getNonDefaultRule]
  if { $net_rule ne "NULL" && [$net_rule getName] eq $rule_name } {
    lappend trunk $net
  }
}
set port_nets {}
foreach net $trunk {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    continue
  }
  foreach iterm [[$driver getInst] getITerms] {
    set input [$iterm getNet]
    if { [$iterm getIoType] ne "INPUT" || $input eq "NULL" || [lsearch $trunk $input] >= 0 } {
      continue
    }
    if { [llength [$input getBTerms]] > 0 && [lsearch $port_nets $input] < 0 } {
      lappend port_nets $input
    }
  }
}
set names {}
foreach net [concat $port_nets $trunk] {
  lappend names [$net getName]
}
judge [expr { $rule ne "NULL" && [llength $trunk] > 0 }] "trunk nets" \
  "[llength $trunk] nets with the rule $rule_name, [llength $port_nets] from a port: [join $names { }]"
if { $rule eq "NULL" || [llength $trunk] == 0 } {
  puts "clock trunk: not judged"
  exit 1
}

# every wire segment; vias and the router's patches are counted, not judged
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set segments 0
set vias 0
set patches 0
set narrow 0
set unrouted {}
array set layer_count {}
array set layer_narrow {}
array set layer_least {}
set least {}
set narrow_list {}
set narrow_length 0
set pin_access_count 0
set pin_access_length 0

# a narrow piece that lies within 3 um of one of its net's pins is the router's taper into that pin, which
# the rule leaves at the default width by design, and is counted apart
proc pin_access { net shape } {
  set reach [expr { 3 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    if { [$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach
         && [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach } {
      return 1
    }
  }
  return 0
}
foreach net [concat $port_nets $trunk] {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    lappend unrouted [$net getName]
    continue
  }
  $walker begin $wire
  while { [$walker next $shape] } {
    if { [$shape isVia] } {
      incr vias
      continue
    }
    if { [$walker isPatch] } {
      incr patches
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if { ![info exists min_width($layer)] } {
      puts "FAIL  inputs: no minimum width for $layer in $::env(TRUNK_TECH_LEF)"
      puts "clock trunk: not judged"
      exit 1
    }
    set width [expr { min([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) }]
    set needed [expr { round($width_factor * $min_width($layer) * $dbu) }]
    incr segments
    incr layer_count($layer)
    if { $width < $needed && [pin_access $net $shape] } {
      incr pin_access_count
      set pin_access_length [expr { max($pin_access_length, max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])) }]
    } elseif { $width < $needed } {
      incr narrow
      incr layer_narrow($layer)
      set length [expr { max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) }]
      set narrow_length [expr { $narrow_length + $length }]
      lappend narrow_list "[$net getName] $layer [um $width] um wide, [um $length] um long, from\
        ([um [$shape xMin]], [um [$shape yMin]]) to ([um [$shape xMax]], [um [$shape yMax]])"
    }
    if { ![info exists layer_least($layer)] || $width < $layer_least($layer) } {
      set layer_least($layer) $width
    }
    if { $least eq "" || $width < [lindex $least 0] } {
      set least [list $width $layer [$net getName] \
        [expr { ([$shape xMin] + [$shape xMax]) / 2 }] [expr { ([$shape yMin] + [$shape yMax]) / 2 }]]
    }
  }
}
judge [expr { [llength $unrouted] == 0 }] "trunk routed" \
  "[llength $unrouted] trunk nets without wires[expr { [llength $unrouted] ? ": [join $unrouted { }]" : "" }]"

# the rule, on every layer that the trunk's segments use
set layers [lsort [array names layer_count]]
set weak {}
set rule_text {}
foreach layer_rule [$rule getLayerRules] {
  set layer [[$layer_rule getLayer] getName]
  if { [lsearch $layers $layer] < 0 } {
    continue
  }
  set width [expr { [$layer_rule getWidth] / double($dbu) }]
  set spacing [expr { [$layer_rule getSpacing] / double($dbu) }]
  set width_needed [expr { $width_factor * $min_width($layer) }]
  set spacing_needed [expr { $spacing_factor * $min_spacing($layer) }]
  lappend rule_text "$layer [format %.2f $width]/[format %.2f $spacing]"
  if { $width < $width_needed - 1e-6 || $spacing < $spacing_needed - 1e-6 } {
    lappend weak "$layer [format %.2f $width]/[format %.2f $spacing] um against\
      [format %.2f $width_needed]/[format %.2f $spacing_needed]"
  }
}
foreach layer $layers {
  if { [lsearch -glob $rule_text "$layer *"] < 0 } {
    lappend weak "$layer has no entry"
  }
}
judge [expr { [llength $weak] == 0 }] "trunk rule" \
  "$rule_name width/spacing [join $rule_text {, }] um[expr { [llength $weak] ? "; short of three times the\
  minimum width and twice the minimum spacing: [join $weak {; }]" : "" }]"

set per_layer {}
foreach layer $layers {
  set count [expr { [info exists layer_narrow($layer)] ? $layer_narrow($layer) : 0 }]
  lappend per_layer "$layer $count of $layer_count($layer) narrow, least [um $layer_least($layer)]\
    (needs [format %.2f [expr { $width_factor * $min_width($layer) }]])"
}
if { $segments == 0 } {
  judge 0 "trunk width" "no wire segments on the trunk's nets"
  puts "clock trunk: not judged"
  exit 1
}
judge [expr { $narrow == 0 }] "trunk width" \
  "$narrow of $segments segments narrower than three times the minimum width, [um $narrow_length] um of wire\
  ($vias vias, $patches patches and $pin_access_count tapers into pins, at most [um $pin_access_length] um long, not judged); [join $per_layer {; }]; narrowest [um [lindex $least 0]] um on [lindex $least 1]\
  of [lindex $least 2] at ([um [lindex $least 3]], [um [lindex $least 4]])"

foreach line [lrange $narrow_list 0 19] {
  puts "INFO  narrow: $line"
}
if { [llength $narrow_list] > 20 } {
  puts "INFO  narrow: [expr { [llength $narrow_list] - 20 }] more"
}
if { [info exists ::env(TRUNK_NETS)] } {
  set list [open $::env(TRUNK_NETS) w]
  foreach layer $layers {
    puts $list "layer $layer [format %.3f [expr { $spacing_factor * $min_spacing($layer) }]]"
  }
  foreach net [concat $port_nets $trunk] {
    puts $list "net [$net getName]"
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      puts $list "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
  close $list
}

puts "clock trunk: [expr { $failed ? "$failed items failed" : "width and rule met" }]"
exit [expr { $failed ? 1 : 0 }]
