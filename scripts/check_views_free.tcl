# the database's blockages and shapes, then the abstract's pin and obstruction boxes, in database units
set out [open $::env(VIEWS_OUT) w]
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc box_of {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

set die [$block getDieArea]
puts $out "die [box_of $die]"
puts $out "unit [$block getDbUnitsPerMicron]"
foreach layer [$tech getLayers] {
  set below [$layer getLowerLayer]
  set above [$layer getUpperLayer]
  puts $out "layer [$layer getName] [$layer getType] [expr {$below eq "NULL" ? "-" : [$below getName]}] [expr {$above eq "NULL" ? "-" : [$above getName]}]"
}

# blockages
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set owner [expr {[$obstruction getInstance] eq "NULL" ? "block" : "instance"}]
  set kind [expr {[$obstruction isSlotObstruction] ? "slot" : [$obstruction isFillObstruction] ? "fill" : "routing"}]
  puts $out "obstruction [[$box getTechLayer] getName] [box_of $box] $owner $kind"
}
foreach blockage [$block getBlockages] {
  set owner [expr {[$blockage getInstance] eq "NULL" ? "block" : "instance"}]
  puts $out "blockage [box_of [$blockage getBBox]] $owner [expr {[$blockage isSoft] ? "soft" : "hard"}]"
}

# wires, a via on its three layers
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set bottom [$via getBottomLayer]
      foreach layer [list $bottom [$bottom getUpperLayer] [$via getTopLayer]] {
        puts $out "shape [$layer getName] [box_of $shape] via"
      }
    } else {
      puts $out "shape [[$shape getTechLayer] getName] [box_of $shape] wire"
    }
  }
}

# special wires, a via by the box around its shapes on each layer, cut arrays included
set via_boxes [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        puts $out "shape [[$sbox getTechLayer] getName] [box_of $sbox] special_wire"
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      if {![dict exists $via_boxes $via]} {
        set boxes [dict create]
        foreach box [$via getBoxes] {
          set name [[$box getTechLayer] getName]
          lassign [box_of $box] x0 y0 x1 y1
          if {[dict exists $boxes $name]} {
            lassign [dict get $boxes $name] ox0 oy0 ox1 oy1
            set x0 [expr {min($x0, $ox0)}]
            set y0 [expr {min($y0, $oy0)}]
            set x1 [expr {max($x1, $ox1)}]
            set y1 [expr {max($y1, $oy1)}]
          }
          dict set boxes $name [list $x0 $y0 $x1 $y1]
        }
        dict set via_boxes $via $boxes
      }
      lassign [$sbox getViaXY] x y
      dict for {name box} [dict get $via_boxes $via] {
        lassign $box x0 y0 x1 y1
        puts $out "shape $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] special_via"
      }
    }
  }
}

# instances by their outline, on every layer where their master has shapes
set master_layers [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set master [$inst getMaster]
  set key [$master getName]
  if {![dict exists $master_layers $key]} {
    set names {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne "NULL"} { lappend names [[$geometry getTechLayer] getName] }
        }
      }
    }
    foreach geometry [$master getObstructions] {
      if {[$geometry getTechLayer] ne "NULL"} { lappend names [[$geometry getTechLayer] getName] }
    }
    dict set master_layers $key [lsort -unique $names]
    puts $out "master $key [dict get $master_layers $key]"
  }
  puts $out "instance $key [box_of [$inst getBBox]]"
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "shape [[$box getTechLayer] getName] [box_of $box] pin"
    }
  }
}

# the abstract, read into the same database
puts "@@ lef begin"
read_lef $::env(VIEWS_LEF)
puts "@@ lef end"
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $::env(VIEWS_TOP)]
  if {$found ne "NULL" && $found ne ""} { set master $found }
}
if {$master eq ""} {
  puts $out "lef none"
} else {
  puts $out "lef [$master getName] [$master getWidth] [$master getHeight]"
  proc lef_boxes {out kind boxes} {
    foreach box $boxes {
      if {[$box isVia]} {
        set via [$box getTechVia]
        lassign [$box getViaXY] x y
        foreach cut [$via getBoxes] {
          lassign [box_of $cut] x0 y0 x1 y1
          puts $out "$kind [[$cut getTechLayer] getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]"
        }
      } else {
        puts $out "$kind [[$box getTechLayer] getName] [box_of $box]"
      }
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lef_boxes $out pin [$mpin getGeometry]
    }
  }
  lef_boxes $out obs [$master getObstructions]
}
puts $out done
close $out
