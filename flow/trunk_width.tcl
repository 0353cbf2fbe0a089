# the clock trunk at its rule's width end to end: the router leaves some pieces of a net with a
# non-default rule at the default width (a taper), also where no pin is near; each such piece of
# the trunk's nets gets the rule again, except a piece that lies wholly within PIN_REACH_UM of one
# of its net's pins, which stays the router's taper into that pin; a path without a wire segment
# (a via or a patch alone) stays as it is. A piece that at full width would come closer than the
# rule's spacing to a supply shape (the router narrows a jog beside a strap's via pad so) is moved
# sideways by the shortfall, at most SHIFT_MAX_UM, together with the ends of the pieces that meet
# it, and a piece that the move shrinks to nothing goes; where that does not clear it, it stays
# narrow and is reported. The wires are decoded and written again op by op, with every junction
# pointing at the same point as before. Signal wires are then moved clear by clear_trunk, below.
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

    # a segment on the line that runs past the range would turn diagonal
    for { set at 1 } { $at < [llength $new_points] } { incr at } {
      lassign [lindex $new_points [expr { $at - 1 }]] x0 y0
      lassign [lindex $new_points $at] x1 y1
      if { $x0 != $x1 && $y0 != $y1 } {
        return {}
      }
    }
    lappend result [list $head $new_items $new_points]
  }
  return $result
}

# a net's wire as a list of paths, each {head items points}, with head {op layer type junction rule}
proc trunk_decode { wire name } {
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
      error "trunk: $name: wire op $op is not handled"
    }
  }
  return $paths
}

# the paths written back op by op, with every junction pointing at the same point as before; rules
# gives a path's index its new layer rule, and the paths in dropped are left out
proc trunk_encode { wire name paths {rules {}} {dropped {}} } {
  set new_id [dict create]
  set path_index 0
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    lassign $path head items points
    lassign $head op layer type junction path_rule
    if { [dict exists $rules $path_index] } {
      set path_rule [dict get $rules $path_index]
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
        error "trunk: $name: junction $junction points at no earlier point"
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
  # the pieces left narrow, as {net layer supply_box}, for the trunk stage to route again
  set ::trunk_narrow {}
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

    set paths [trunk_decode $wire [$net getName]]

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
        lappend ::trunk_narrow [list [$net getName] $layer_name [lindex $conflict 0]]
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

    set rules [dict create]
    foreach index $wide_paths {
      lassign [lindex $paths $index] head
      dict set rules $index [dict get $layer_rule [[lindex $head 1] getName]]
    }
    trunk_encode $wire [$net getName] $paths $rules $dropped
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

# each piece of a decoded wire on the given layers, as {layer box}: segments at their width with
# half of it past each end, via shapes and patches
proc trunk_path_shapes { paths layers } {
  set shapes {}
  foreach path $paths {
    lassign $path head items
    lassign $head op layer type junction path_rule
    set layer_name [$layer getName]
    set last {}
    foreach item $items {
      lassign $item kind value
      set width [$layer getWidth]
      if { $path_rule ne "NULL" && [[$path_rule getLayer] getName] eq $layer_name } {
        set width [$path_rule getWidth]
      }
      if { $kind in {point point_ext} } {
        set point [lrange $value 0 1]
        if { $last ne "" && $point ne $last && $layer_name in $layers } {
          lappend shapes [list $layer_name [trunk_segment_box $last $point $width]]
        }
        set last $point
      } elseif { $kind in {via tech_via} } {
        lassign $last x y
        foreach box [$value getBoxes] {
          set box_layer [[$box getTechLayer] getName]
          if { $box_layer in $layers } {
            lappend shapes [list $box_layer [list [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
              [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]]
          }
        }
        if { [[$value getTopLayer] getName] eq $layer_name } {
          set layer [$value getBottomLayer]
        } else {
          set layer [$value getTopLayer]
        }
        set layer_name [$layer getName]
      } elseif { $kind eq "rect" && $layer_name in $layers } {
        lassign $last x y
        lassign $value x0 y0 x1 y1
        lappend shapes [list $layer_name [list [expr { $x + $x0 }] [expr { $y + $y0 }] [expr { $x + $x1 }] \
          [expr { $y + $y1 }]]]
      }
    }
  }
  return $shapes
}

# bins of 20 um, in database units of a nanometre
proc trunk_tiles { box } {
  lassign $box x0 y0 x1 y1
  set tiles {}
  for { set ix [expr { $x0 / 20000 }] } { $ix <= $x1 / 20000 } { incr ix } {
    for { set iy [expr { $y0 / 20000 }] } { $iy <= $y1 / 20000 } { incr iy } {
      lappend tiles "$ix,$iy"
    }
  }
  return $tiles
}

proc trunk_bin { bins_name layer box entry } {
  upvar $bins_name bins
  foreach tile [trunk_tiles $box] {
    lappend bins($layer,$tile) $entry
  }
}

# the entries of bins on a layer near a box, each once
proc trunk_near { bins_name layer box margin } {
  upvar $bins_name bins
  lassign $box x0 y0 x1 y1
  set found {}
  foreach tile [trunk_tiles [list [expr { $x0 - $margin }] [expr { $y0 - $margin }] [expr { $x1 + $margin }] \
                              [expr { $y1 + $margin }]]] {
    if { [info exists bins($layer,$tile)] } {
      lappend found {*}$bins($layer,$tile)
    }
  }
  return [lsort -unique $found]
}

# the gap between two boxes as {dx dy}, and whether it is under a spacing
proc trunk_gap { a b } {
  lassign $a x0 y0 x1 y1
  lassign $b a0 b0 a1 b1
  return [list [expr { max($a0 - $x1, $x0 - $a1, 0) }] [expr { max($b0 - $y1, $y0 - $b1, 0) }]]
}

proc trunk_too_close { gap spacing } {
  lassign $gap dx dy
  if { $dx >= $spacing || $dy >= $spacing } {
    return 0
  }
  return [expr { !($dx > 0 && $dy > 0 && hypot($dx, $dy) >= $spacing) }]
}

# a net's pieces that come closer than spacing to the trunk, as {shape trunk_box gap}; places
# within reach of a trunk pin are the router's taper and left out
proc trunk_neighbour_conflicts { shapes trunk_name spacing_name pins reach } {
  upvar $trunk_name trunk
  upvar $spacing_name spacing
  set conflicts {}
  foreach shape $shapes {
    lassign $shape layer box
    if { ![info exists spacing($layer)] } {
      continue
    }
    foreach entry [trunk_near trunk $layer $box $spacing($layer)] {
      set gap [trunk_gap $box $entry]
      if { ![trunk_too_close $gap $spacing($layer)] } {
        continue
      }
      lassign $box x0 y0 x1 y1
      lassign $entry a0 b0 a1 b1
      set center [list [expr { (max($x0, $a0) + min($x1, $a1)) / 2 }] [expr { (max($y0, $b0) + min($y1, $b1)) / 2 }]]
      if { [trunk_path_near_pin $pins [list $center] $reach] } {
        continue
      }
      lappend conflicts [list $shape $entry $gap]
    }
  }
  return $conflicts
}

# the places where a signal net's wire comes closer to the trunk than the rule's spacing, away
# from the trunk's pins, as {net layer trunk_box wire_box gap}; the router holds other nets only
# to the technology's spacing from a trunk wire, and widen_trunk's moves can bring one that close
proc trunk_close_places { rule_name reach_um } {
  set block [ord::get_db_block]
  set reach [expr { round($reach_um * [$block getDbUnitsPerMicron]) }]
  set rule "NULL"
  foreach candidate [$block getNonDefaultRules] {
    if { [$candidate getName] eq $rule_name } {
      set rule $candidate
    }
  }
  if { $rule eq "NULL" } {
    error "trunk_close_places: no non-default rule $rule_name"
  }
  foreach entry [$rule getLayerRules] {
    set spacing([[$entry getLayer] getName]) [$entry getSpacing]
  }
  set layers [array names spacing]

  # the trunk's shapes and pins
  array set trunk {}
  set pins {}
  set others {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
      continue
    }
    set net_rule [$net getNonDefaultRule]
    if { $net_rule eq "NULL" || [$net_rule getName] ne $rule_name } {
      lappend others $net
      continue
    }
    foreach shape [trunk_path_shapes [trunk_decode [$net getWire] [$net getName]] $layers] {
      lassign $shape layer box
      trunk_bin trunk $layer $box $box
    }
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  array unset ::trunk_boxes
  array set ::trunk_boxes [array get trunk]
  set places {}
  foreach net $others {
    set shapes [trunk_path_shapes [trunk_decode [$net getWire] [$net getName]] $layers]
    foreach conflict [trunk_neighbour_conflicts $shapes trunk spacing $pins $reach] {
      lassign $conflict shape trunk_box gap
      lappend places [list [$net getName] [lindex $shape 0] $trunk_box [lindex $shape 1] $gap]
    }
  }
  return $places
}

# thin blockages beside the trunk wires that a signal wire comes too close to, on the side facing
# it and along their common stretch widened by the rule's spacing, at the technology's spacing
# from the trunk wire and clipped clear of the trunk's other wires; returns the blockages
proc trunk_keepout { places rule_name } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set thickness 20
  foreach entry [[$block findNonDefaultRule $rule_name] getLayerRules] {
    set spacing([[$entry getLayer] getName]) [$entry getSpacing]
  }
  set blockages {}
  foreach place $places {
    lassign $place name layer_name trunk_box wire_box gap
    set layer [$tech findLayer $layer_name]
    lassign $trunk_box x0 y0 x1 y1
    lassign $wire_box a0 b0 a1 b1
    lassign $gap dx dy
    set offset [$layer getSpacing [expr { min($x1 - $x0, $y1 - $y0) }] [expr { max($x1 - $x0, $y1 - $y0) }]]
    set strips {}
    if { $dx > 0 } {
      set low [expr { max($y0, $b0) - $spacing($layer_name) }]
      set high [expr { min($y1, $b1) + $spacing($layer_name) }]
      if { $a1 <= $x0 } {
        lappend strips [list [expr { $x0 - $offset - $thickness }] $low [expr { $x0 - $offset }] $high]
      } else {
        lappend strips [list [expr { $x1 + $offset }] $low [expr { $x1 + $offset + $thickness }] $high]
      }
    }
    if { $dy > 0 } {
      set low [expr { max($x0, $a0) - $spacing($layer_name) }]
      set high [expr { min($x1, $a1) + $spacing($layer_name) }]
      if { $b1 <= $y0 } {
        lappend strips [list $low [expr { $y0 - $offset - $thickness }] $high [expr { $y0 - $offset }]]
      } else {
        lappend strips [list $low [expr { $y1 + $offset }] $high [expr { $y1 + $offset + $thickness }]]
      }
    }

    # each strip cut where it would come closer than the offset to another trunk wire
    foreach strip $strips {
      set pieces [list $strip]
      foreach other [trunk_near ::trunk_boxes $layer_name $strip $offset] {
        if { $other eq $trunk_box } {
          continue
        }
        set kept {}
        foreach piece $pieces {
          lassign $piece s0 t0 s1 t1
          lassign $other o0 p0 o1 p1
          if { ![trunk_too_close [trunk_gap $piece $other] $offset] } {
            lappend kept $piece
          } elseif { $s1 - $s0 < $t1 - $t0 } {
            if { $p0 - $offset > $t0 } {
              lappend kept [list $s0 $t0 $s1 [expr { min($t1, $p0 - $offset) }]]
            }
            if { $p1 + $offset < $t1 } {
              lappend kept [list $s0 [expr { max($t0, $p1 + $offset) }] $s1 $t1]
            }
          } else {
            if { $o0 - $offset > $s0 } {
              lappend kept [list $s0 $t0 [expr { min($s1, $o0 - $offset) }] $t1]
            }
            if { $o1 + $offset < $s1 } {
              lappend kept [list [expr { max($s0, $o1 + $offset) }] $t0 $s1 $t1]
            }
          }
        }
        set pieces $kept
      }
      foreach piece $pieces {
        lappend blockages [odb::dbObstruction_create $block $layer {*}$piece]
      }
    }
  }
  return $blockages
}
