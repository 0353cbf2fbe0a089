# the clock trunk at its rule's width end to end: the router leaves some pieces of a net with a
# non-default rule at the default width (a taper), also where no pin is near; each such piece of
# the trunk's nets gets the rule again, except a piece that lies wholly within PIN_REACH_UM of one
# of its net's pins, which stays the router's taper into that pin; a path without a wire segment
# (a via or a patch alone) stays as it is. A piece that at full width would come closer than the
# rule's spacing to a supply shape (the router narrows a jog beside a strap's via pad so) is moved
# sideways by the shortfall, at most SHIFT_MAX_UM, together with the ends of the pieces that meet
# it, and a piece that the move shrinks to nothing goes; where that does not clear it, it stays
# narrow and is reported. The wires are decoded and written again op by op, with every junction
# pointing at the same point as before. Spacing to signal wires is left to the checks.
# usage: widen_trunk RULE_NAME PIN_REACH_UM ?SHIFT_MAX_UM?; prints one line a net and a total

proc trunk_path_near_pin { boxes points reach } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set inside 1
    foreach point $points {
      lassign $point x y
      if { $x < $x0 - $reach || $x > $x1 + $reach || $y < $y0 - $reach || $y > $y1 + $reach } {
        set inside 0
        break
      }
    }
    if { $inside } {
      return 1
    }
  }
  return 0
}

# the supply nets' shapes on the given layers, as lists of boxes by layer name
proc trunk_supply_boxes { block layers } {
  set boxes [dict create]
  foreach layer $layers {
    dict set boxes $layer {}
  }
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] } {
          set shapes [$sbox getViaBoxes]
        } else {
          set shapes [list $sbox]
        }
        foreach shape $shapes {
          set layer [[$shape getTechLayer] getName]
          if { [dict exists $boxes $layer] } {
            dict lappend boxes $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
  }
  return $boxes
}

# the box of a wire segment at the given width, with half the width past each end
proc trunk_segment_box { p q width } {
  set half [expr { $width / 2 }]
  lassign $p x0 y0
  lassign $q x1 y1
  return [list [expr { min($x0, $x1) - $half }] [expr { min($y0, $y1) - $half }] \
    [expr { max($x0, $x1) + $half }] [expr { max($y0, $y1) + $half }]]
}

# the first supply box that comes closer than spacing to box, as {box dx dy}, or {}
proc trunk_conflict { box others spacing } {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other a0 b0 a1 b1
    set dx [expr { max($a0 - $x1, $x0 - $a1, 0) }]
    set dy [expr { max($b0 - $y1, $y0 - $b1, 0) }]
    if { $dx >= $spacing || $dy >= $spacing } {
      continue
    }
    if { $dx > 0 && $dy > 0 && hypot($dx, $dy) >= $spacing } {
      continue
    }
    return [list $other $dx $dy]
  }
  return {}
}

# paths with every point that lies on the line coordinate (axis 0: x, 1: y) between low and high
# along the line moved by delta; {} where a via or a patch sits on such a point
proc trunk_shift_points { paths line axis low high delta } {
  set other [expr { 1 - $axis }]
  set result {}
  foreach path $paths {
    lassign $path head items points
    set new_items {}
    set new_points {}
    set last_moved 0
    foreach item $items {
      lassign $item kind value old
      if { $kind in {point point_ext} } {
        set last_moved 0
        if { [lindex $value $axis] == $line && [lindex $value $other] >= $low && [lindex $value $other] <= $high } {
          lset value $axis [expr { $line + $delta }]
          set last_moved 1
        }
        lappend new_points [lrange $value 0 1]
      } elseif { $last_moved } {
        return {}
      }
      lappend new_items [list $kind $value $old]
    }
    lappend result [list $head $new_items $new_points]
  }
  return $result
}

proc widen_trunk { rule_name reach_um {shift_max_um 0.5} } {
  set block [ord::get_db_block]
  set reach [expr { round($reach_um * [$block getDbUnitsPerMicron]) }]
  set rule "NULL"
  foreach candidate [$block getNonDefaultRules] {
    if { [$candidate getName] eq $rule_name } {
      set rule $candidate
    }
  }
  if { $rule eq "NULL" } {
    error "widen_trunk: no non-default rule $rule_name"
  }
  set layer_rule [dict create]
  foreach entry [$rule getLayerRules] {
    dict set layer_rule [[$entry getLayer] getName] $entry
  }
  set shift_max [expr { round($shift_max_um * [$block getDbUnitsPerMicron]) }]
  set supply [trunk_supply_boxes $block [dict keys $layer_rule]]
  set narrow_total 0
  set widened_total 0
  set kept_total 0
  foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if { $net_rule eq "NULL" || [$net_rule getName] ne $rule_name } {
      continue
    }
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      error "widen_trunk: [$net getName] has no wire"
    }
    set boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # decode: a list of paths, each a head and its items
    set paths {}
    set head {}
    set items {}
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while { 1 } {
      set op [$decoder next]
      if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_END_DECODE] } {
        if { $head ne "" } {
          lappend paths [list $head $items $points]
        }
        if { $op == $odb::dbWireDecoder_END_DECODE } {
          break
        }
        set junction ""
        if { $op != $odb::dbWireDecoder_PATH } {
          set junction [$decoder getJunctionValue]
        }
        set head [list $op [$decoder getLayer] [$decoder getWireType] $junction "NULL"]
        set items {}
        set points {}
      } elseif { $op == $odb::dbWireDecoder_RULE } {
        lset head 4 [$decoder getRule]
      } elseif { $op == $odb::dbWireDecoder_POINT } {
        set point [$decoder getPoint]
        lappend items [list point $point [$decoder getJunctionId]]
        lappend points $point
      } elseif { $op == $odb::dbWireDecoder_POINT_EXT } {
        set point [$decoder getPoint_ext]
        lappend items [list point_ext $point [$decoder getJunctionId]]
        lappend points [lrange $point 0 1]
      } elseif { $op == $odb::dbWireDecoder_VIA } {
        lappend items [list via [$decoder getVia] [$decoder getJunctionId]]
      } elseif { $op == $odb::dbWireDecoder_TECH_VIA } {
        lappend items [list tech_via [$decoder getTechVia] [$decoder getJunctionId]]
      } elseif { $op == $odb::dbWireDecoder_RECT } {
        lappend items [list rect [$decoder getRect] ""]
      } elseif { $op == $odb::dbWireDecoder_ITERM } {
        lappend items [list iterm [$decoder getITerm] ""]
      } elseif { $op == $odb::dbWireDecoder_BTERM } {
        lappend items [list bterm [$decoder getBTerm] ""]
      } else {
        error "widen_trunk: [$net getName]: wire op $op is not handled"
      }
    }

    # decide each taper away from the pins: at the rule, moved sideways to clear a supply shape,
    # or left narrow
    set widened 0
    set kept 0
    set narrow 0
    set wide_paths {}
    set decided {}
    # a piece that a later move clears is taken on the second pass
    foreach pass {1 2} {
    for { set index 0 } { $index < [llength $paths] } { incr index } {
      if { [lsearch -exact -integer $decided $index] >= 0 } {
        continue
      }
      lassign [lindex $paths $index] head items points
      lassign $head op layer type junction path_rule
      set layer_name [$layer getName]
      if { $path_rule ne "NULL" || [llength $points] < 2 || ![dict exists $layer_rule $layer_name] } {
        continue
      }
      if { [trunk_path_near_pin $boxes $points $reach] } {
        incr kept
        lappend decided $index
        continue
      }
      set entry [dict get $layer_rule $layer_name]
      set width [$entry getWidth]
      set spacing [$entry getSpacing]
      set others [dict get $supply $layer_name]
      set clear 1
      for { set at 1 } { $at < [llength $points] } { incr at } {
        set p [lindex $points [expr { $at - 1 }]]
        set q [lindex $points $at]
        set conflict [trunk_conflict [trunk_segment_box $p $q $width] $others $spacing]
        if { $conflict eq "" } {
          continue
        }
        set clear 0
        # a single straight piece, beside the shape: move it and the ends that meet it
        lassign $conflict other dx dy
        if { [llength $points] != 2 } {
          break
        }
        if { [lindex $p 0] == [lindex $q 0] && $dy == 0 && $dx > 0 } {
          set axis 0
          set need [expr { $spacing - $dx }]
          set sign [expr { [lindex $other 0] < [lindex $p 0] ? 1 : -1 }]
        } elseif { [lindex $p 1] == [lindex $q 1] && $dx == 0 && $dy > 0 } {
          set axis 1
          set need [expr { $spacing - $dy }]
          set sign [expr { [lindex $other 1] < [lindex $p 1] ? 1 : -1 }]
        } else {
          break
        }
        if { $need > $shift_max } {
          break
        }
        set moved [trunk_shift_points $paths [lindex $p $axis] $axis \
          [expr { min([lindex $p [expr { 1 - $axis }]], [lindex $q [expr { 1 - $axis }]]) - 2 * $width }] \
          [expr { max([lindex $p [expr { 1 - $axis }]], [lindex $q [expr { 1 - $axis }]]) + 2 * $width }] \
          [expr { $sign * $need }]]
        if { $moved eq "" } {
          break
        }
        lassign [lindex $moved $index] -> -> moved_points
        set box [trunk_segment_box {*}$moved_points $width]
        if { [trunk_conflict $box $others $spacing] eq "" } {
          set paths $moved
          set points $moved_points
          set clear 1
          puts "widen_trunk: [$net getName]: a $layer_name piece moved by [expr { $sign * $need }] dbu to keep\
            [expr { $spacing / double([$block getDbUnitsPerMicron]) }] um from a supply shape"
        }
        break
      }
      if { $clear } {
        lappend wide_paths $index
        lappend decided $index
        incr widened
      } elseif { $pass == 2 } {
        incr narrow
        puts "widen_trunk: [$net getName]: a $layer_name taper at [lindex $points 0] stays narrow beside a supply shape"
      }
    }
    }

    # a piece that a move has shrunk to nothing goes, unless a later path starts from it
    set referenced {}
    foreach path $paths {
      set junction [lindex $path 0 3]
      if { $junction ne "" } {
        lappend referenced $junction
      }
    }
    set dropped {}
    for { set index 0 } { $index < [llength $paths] } { incr index } {
      lassign [lindex $paths $index] head items points
      if { [llength $points] < 2 || [llength [lsort -unique $points]] != 1 || [llength $items] != [llength $points] } {
        continue
      }
      set used 0
      foreach item $items {
        if { [lindex $item 2] in $referenced } {
          set used 1
        }
      }
      if { !$used } {
        lappend dropped $index
      } else {
        puts "widen_trunk: [$net getName]: a piece of no length stays at [lindex $points 0], since a path starts from it"
      }
    }

    # encode again
    set new_id [dict create]
    set path_index 0
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
      lassign $path head items points
      lassign $head op layer type junction path_rule
      if { [lsearch -exact -integer $wide_paths $path_index] >= 0 } {
        set path_rule [dict get $layer_rule [$layer getName]]
      }
      if { [lsearch -exact -integer $dropped $path_index] >= 0 } {
        incr path_index
        continue
      }
      incr path_index
      set rule_arg [expr { $path_rule eq "NULL" ? {} : [list $path_rule] }]
      if { $op == $odb::dbWireDecoder_PATH } {
        $encoder newPath $layer $type {*}$rule_arg
      } else {
        if { ![dict exists $new_id $junction] } {
          error "widen_trunk: [$net getName]: junction $junction points at no earlier point"
        }
        set from [dict get $new_id $junction]
        if { $op == $odb::dbWireDecoder_JUNCTION } {
          $encoder newPath $from $layer $type {*}$rule_arg
        } elseif { $op == $odb::dbWireDecoder_SHORT } {
          $encoder newPathShort $from $layer $type {*}$rule_arg
        } else {
          $encoder newPathVirtualWire $from $layer $type {*}$rule_arg
        }
      }
      foreach item $items {
        lassign $item kind value old
        switch $kind {
          point { set id [$encoder addPoint {*}$value] }
          point_ext { set id [$encoder addPoint {*}$value] }
          via { set id [$encoder addVia $value] }
          tech_via { set id [$encoder addTechVia $value] }
          rect { $encoder addRect {*}$value; set id "" }
          iterm { $encoder addITerm $value; set id "" }
          bterm { $encoder addBTerm $value; set id "" }
        }
        if { $old ne "" } {
          dict set new_id $old $id
        }
      }
    }
    $encoder end
    if { $widened || $kept || $narrow } {
      puts "widen_trunk: [$net getName]: $widened tapers widened to the rule, $kept kept at pins, $narrow left narrow"
    }
    incr widened_total $widened
    incr kept_total $kept
    incr narrow_total $narrow
  }
  puts "widen_trunk: $widened_total tapers widened, $kept_total kept at pins, $narrow_total left narrow"
  return $widened_total
}
