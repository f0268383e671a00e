# Grid vias on macro supply pins: find them, judge their enclosure on the pin's layer on its
# own, and draw again those that the kit's deck would refuse without the pin.
#
# The power-grid generator sizes a via's metal to the overlap of the strap and the pin. The
# SRAMs' supply pins are M4 stripes 0.096 um high, so each M4 to M5 via on them gets an M4
# enclosure 0.12 x 0.096 um. The deck's rule M4.W.3 ("M4 vertical width may not be an even
# integer multiple of its minimum width") refuses a short M4 shape whose height is 2, 4, ...
# times the minimum width of 0.024 um. Where the pin is drawn the enclosure merges with it;
# where the macro is an empty cell (inside a hardened partition, read at the top) it stands
# alone. The cuts carry the current, not the enclosure's height.
#
# The legal height, from the rule text and the technology LEF:
#   - the cuts' own span across the layer (0.024 um for V4),
#   - the enclosure of a cut by the pin's metal in the kit's default via between the two
#     layers (VIA45: M4 -0.023..0.023 over V4 -0.012..0.012, so 0.011 um), on both sides,
#   - rounded up to an odd multiple of the layer's minimum width (M4.W.3; M4 WIDTH 0.024),
# which gives 0.024 + 2 x 0.011 = 0.046 um, up to 3 x 0.024 = 0.072 um, centred on the cuts.
# The rules of M4 to M7 (W.3) are written the same way; the width across a layer is its
# height on a horizontal layer and its width on a vertical one.

namespace eval macro_pin_vias {}

# the layers whose deck rule W.3 refuses even multiples of the minimum width
set macro_pin_vias::odd_width_layers {M4 M5 M6 M7}

# supply pin rectangles of every block macro, in the design's coordinates:
# a list of {net layer x1 y1 x2 y2}
proc macro_pin_vias::pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq ""} { continue }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || $layer eq ""} { continue }
          set rect [$box getBox]
          $transform apply $rect
          lappend pins [list [$net getName] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  return $pins
}

# the via definition of a special-wire box: its name and its boxes as {layer type x1 y1 x2 y2}
proc macro_pin_vias::via_def {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL" || $via eq ""} { set via [$sbox getTechVia] }
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    lappend boxes [list [$layer getName] [$layer getType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$via getName] $boxes $via]
}

# every special-wire via of a supply net whose metal on one of its layers lies wholly on a
# macro supply pin of the same net and layer: a list of {sbox net layer name boxes x y}
proc macro_pin_vias::find {block} {
  set by_layer [dict create]
  foreach pin [macro_pin_vias::pins $block] {
    dict lappend by_layer "[lindex $pin 0] [lindex $pin 1]" [lrange $pin 2 end]
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} { continue }
        lassign [macro_pin_vias::via_def $sbox] via_name boxes
        lassign [$sbox getViaXY] x y
        foreach box $boxes {
          lassign $box layer type x1 y1 x2 y2
          if {$type ne "ROUTING" || ![dict exists $by_layer "$name $layer"]} { continue }
          set ax1 [expr {$x + $x1}]; set ay1 [expr {$y + $y1}]
          set ax2 [expr {$x + $x2}]; set ay2 [expr {$y + $y2}]
          foreach pin [dict get $by_layer "$name $layer"] {
            lassign $pin px1 py1 px2 py2
            if {$ax1 >= $px1 && $ay1 >= $py1 && $ax2 <= $px2 && $ay2 <= $py2} {
              lappend found [list $sbox $name $layer $via_name $boxes $x $y]
              break
            }
          }
        }
      }
    }
  }
  return $found
}

# the width across a layer of a box {layer type x1 y1 x2 y2}: height on a horizontal layer
proc macro_pin_vias::across {tech box} {
  lassign $box layer type x1 y1 x2 y2
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} { return [expr {$y2 - $y1}] }
  return [expr {$x2 - $x1}]
}

# legal on its own under rule W.3: not an even multiple of the layer's minimum width
proc macro_pin_vias::legal {tech layer width} {
  if {$layer ni $macro_pin_vias::odd_width_layers} { return 1 }
  set minimum [[$tech findLayer $layer] getWidth]
  return [expr {$width % $minimum != 0 || ($width / $minimum) % 2 == 1}]
}

# a line a via definition on macro pins: count, layer and the enclosure's size there;
# returns the number of vias whose enclosure is not legal on its own
proc macro_pin_vias::report {block label} {
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create]
  set shapes [dict create]
  foreach hit [macro_pin_vias::find $block] {
    lassign $hit sbox net layer via_name boxes
    dict incr counts "$via_name $layer"
    dict set shapes "$via_name $layer" $boxes
  }
  set bad 0
  set ::macro_pin_vias::found 0
  foreach key [dict keys $counts] { incr ::macro_pin_vias::found [dict get $counts $key] }
  puts "macro-pin vias ($label): [llength [dict keys $counts]] via definitions on macro supply pins"
  foreach key [lsort [dict keys $counts]] {
    lassign $key via_name layer
    set cut_layers {}
    foreach box [dict get $shapes $key] {
      if {[lindex $box 1] eq "CUT"} { lappend cut_layers [lindex $box 0] }
      if {[lindex $box 0] eq $layer} { set rect $box }
    }
    set across [macro_pin_vias::across $tech $rect]
    set ok [macro_pin_vias::legal $tech $layer $across]
    if {!$ok} { incr bad [dict get $counts $key] }
    lassign $rect l t x1 y1 x2 y2
    puts [format "  %-28s %5d on %s pins, %d cuts (%s), %s enclosure %.3f x %.3f um, %.3f um across: %s" \
      $via_name [dict get $counts $key] $layer [llength $cut_layers] [lindex $cut_layers 0] $layer \
      [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}] [expr {double($across) / $dbu}] \
      [expr {$ok ? "legal on its own" : "FAIL, an even multiple of the minimum width (W.3)"}]]
  }
  return $bad
}

# the enclosure that a cut layer's default via gives on a metal layer (LEF VIA ... DEFAULT)
proc macro_pin_vias::default_enclosure {tech metal cut} {
  set best -1
  foreach via [$tech getVias] {
    if {![$via isDefault]} { continue }
    set metal_box {}; set cut_box {}
    foreach box [$via getBoxes] {
      set name [[$box getTechLayer] getName]
      if {$name eq $metal} { set metal_box $box }
      if {$name eq $cut} { set cut_box $box }
    }
    if {$metal_box eq "" || $cut_box eq ""} { continue }
    foreach e [list [expr {[$cut_box xMin] - [$metal_box xMin]}] [expr {[$metal_box xMax] - [$cut_box xMax]}] \
                    [expr {[$cut_box yMin] - [$metal_box yMin]}] [expr {[$metal_box yMax] - [$cut_box yMax]}]] {
      if {$e > $best} { set best $e }
    }
  }
  if {$best < 0} { error "macro_pin_vias: the technology has no default via with $metal over $cut" }
  return $best
}

# draw each via on a macro pin again whose enclosure there is not legal on its own: same cuts
# and same metal on the other layer, and on the pin's layer the cuts' span plus the default
# enclosure on both sides, rounded up to an odd multiple of the minimum width, centred on the
# cuts; it must lie within the pin's enclosure as drawn before, so within the pin
proc macro_pin_vias::redraw {block} {
  set tech [[$block getDataBase] getTech]
  set made [dict create]
  set redrawn 0
  foreach hit [macro_pin_vias::find $block] {
    lassign $hit sbox net layer via_name boxes x y
    set pin_box {}
    set cuts {}
    foreach box $boxes {
      if {[lindex $box 0] eq $layer} { set pin_box $box }
      if {[lindex $box 1] eq "CUT"} { lappend cuts $box }
    }
    if {[macro_pin_vias::legal $tech $layer [macro_pin_vias::across $tech $pin_box]]} { continue }
    if {$layer ni $macro_pin_vias::odd_width_layers} { error "macro_pin_vias: no rule for $layer" }
    set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
    # the cuts' span across the layer
    set lo {}; set hi {}
    foreach cut $cuts {
      lassign $cut l t cx1 cy1 cx2 cy2
      set a [expr {$horizontal ? $cy1 : $cx1}]
      set b [expr {$horizontal ? $cy2 : $cx2}]
      if {$lo eq "" || $a < $lo} { set lo $a }
      if {$hi eq "" || $b > $hi} { set hi $b }
    }
    set cut_layer [lindex $cuts 0 0]
    set minimum [[$tech findLayer $layer] getWidth]
    set need [expr {$hi - $lo + 2 * [macro_pin_vias::default_enclosure $tech $layer $cut_layer]}]
    set multiple [expr {($need + $minimum - 1) / $minimum}]
    if {$multiple % 2 == 0} { incr multiple }
    set width [expr {$multiple * $minimum}]
    set centre2 [expr {$lo + $hi}]
    if {$centre2 % 2} { error "macro_pin_vias: $via_name has its cuts off the database grid" }
    set new_lo [expr {$centre2 / 2 - $width / 2}]
    set new_hi [expr {$new_lo + $width}]
    lassign $pin_box l t px1 py1 px2 py2
    if {$horizontal} {
      if {$new_lo < $py1 || $new_hi > $py2} { error "macro_pin_vias: a $width-high enclosure leaves the pin under $via_name" }
      set new_box [list $layer ROUTING $px1 $new_lo $px2 $new_hi]
    } else {
      if {$new_lo < $px1 || $new_hi > $px2} { error "macro_pin_vias: a $width-wide enclosure leaves the pin under $via_name" }
      set new_box [list $layer ROUTING $new_lo $py1 $new_hi $py2]
    }
    set new_name "${via_name}_${layer}_[expr {$width}]"
    if {![dict exists $made $new_name]} {
      set via [$block findVia $new_name]
      if {$via eq "NULL" || $via eq ""} {
        set via [odb::dbVia_create $block $new_name]
        foreach box $boxes {
          if {[lindex $box 0] eq $layer} { set box $new_box }
          lassign $box l t bx1 by1 bx2 by2
          odb::dbBox_create $via [$tech findLayer $l] $bx1 $by1 $bx2 $by2
        }
      }
      dict set made $new_name $via
    }
    set swire [$sbox getSWire]
    set shape [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire [dict get $made $new_name] $x $y $shape
    incr redrawn
  }
  return $redrawn
}
