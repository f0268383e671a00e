# the top's abstract, with the regions that the floorplan's blockages keep free left open
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc box_of {object} {
  list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}
}

proc intersection {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set box [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  lassign $box x0 y0 x1 y1
  expr {$x0 < $x1 && $y0 < $y1 ? $box : {}}
}

# the box less the holes, cut into vertical slabs, with neighbouring slabs of the same
# open spans joined again
proc subtract {box holes} {
  lassign $box x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      if {$x > $x0 && $x < $x1} { lappend edges $x }
    }
  }
  set edges [lsort -integer -unique $edges]
  set slabs {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $left && $hx1 >= $right && $hy1 > $y0 && $hy0 < $y1} {
        lappend spans [list [expr {max($hy0, $y0)}] [expr {min($hy1, $y1)}]]
      }
    }
    set open {}
    set y $y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span s0 s1
      if {$s0 > $y} { lappend open [list $y $s0] }
      set y [expr {max($y, $s1)}]
    }
    if {$y < $y1} { lappend open [list $y $y1] }
    if {[llength $slabs] && [lindex $slabs end 2] eq $open} {
      lset slabs end 1 $right
    } else {
      lappend slabs [list $left $right $open]
    }
  }
  set pieces {}
  foreach slab $slabs {
    lassign $slab left right open
    foreach span $open { lappend pieces [list $left [lindex $span 0] $right [lindex $span 1]] }
  }
  return $pieces
}

# free regions: the block's routing blockages on each metal layer, on a cut layer where the
# metal layers on both sides are free, and on the cells' own layers where placement is blocked
set free [dict create]
foreach obstruction [$block getObstructions] {
  if {[$obstruction getInstance] ne "NULL" || [$obstruction isSlotObstruction] || [$obstruction isFillObstruction]} continue
  set box [$obstruction getBBox]
  set region [intersection [box_of $box] $outline]
  if {[llength $region]} { dict lappend free [[$box getTechLayer] getName] $region }
}
if {![dict size $free]} {
  error "abstract.tcl: the database has no routing blockage, so the keep-out cannot be found"
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} continue
  set below [$layer getLowerLayer]
  set above [$layer getUpperLayer]
  if {$below eq "NULL" || $above eq "NULL"} continue
  if {![dict exists $free [$below getName]] || ![dict exists $free [$above getName]]} continue
  foreach lower [dict get $free [$below getName]] {
    foreach upper [dict get $free [$above getName]] {
      set region [intersection $lower $upper]
      if {[llength $region]} { dict lappend free [$layer getName] $region }
    }
  }
}
set placement_free {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
  set region [intersection [box_of [$blockage getBBox]] $outline]
  if {[llength $region]} { lappend placement_free $region }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {IMPLANT MASTERSLICE} && [llength $placement_free]} {
    dict set free [$layer getName] $placement_free
  }
}

# one box around every free region, to pass over shapes far from them quickly
set reach {}
dict for {name regions} $free {
  foreach region $regions {
    if {![llength $reach]} { set reach $region; continue }
    lassign $reach x0 y0 x1 y1
    lassign $region rx0 ry0 rx1 ry1
    set reach [list [expr {min($x0, $rx0)}] [expr {min($y0, $ry0)}] [expr {max($x1, $rx1)}] [expr {max($y1, $ry1)}]]
  }
}

set stray {}
proc check_free {name box what} {
  global free reach stray
  if {![overlap $box $reach] || ![dict exists $free $name]} return
  foreach region [dict get $free $name] {
    if {[overlap $box $region]} {
      lappend stray "$name $what at [join [lmap value $box { expr {$value / double($::unit)} }] ,]"
      return
    }
  }
}

# A layer with signal wires, cells or signal pins is obstructed over the outline less its free
# regions. Every shape is held against the free regions, and any inside stops the session.
set occupied [dict create]
set signal [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set box [box_of $shape]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set bottom [$via getBottomLayer]
      set layers [list $bottom [$bottom getUpperLayer] [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    foreach layer $layers {
      set name [$layer getName]
      dict set signal $name 1
      check_free $name $box "wire of [$net getName]"
    }
  }
}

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
  }
  set box [box_of [$inst getBBox]]
  foreach name [dict get $master_layers $key] {
    dict set signal $name 1
    check_free $name $box "instance [$inst getName]"
  }
}

# pins: every box of every block terminal
set pins [dict create]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    set port {}
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {!$supply} { dict set signal $name 1 }
      check_free $name [box_of $box] "pin [$bterm getName]"
      lappend port [list $name [box_of $box]]
    }
    dict lappend pins [$bterm getName] $port
  }
}

# special wires: on a layer of the supply grid alone, straps become pins of their net and
# everything else an obstruction as drawn
set via_boxes [dict create]
set drawn [dict create]
set straps [dict create]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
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
          set placed [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
          check_free $name $placed "via of [$net getName]"
          dict set occupied $name 1
          if {![dict exists $signal $name]} { dict lappend drawn $name $placed }
        }
      } else {
        set name [[$sbox getTechLayer] getName]
        set box [box_of $sbox]
        check_free $name $box "special wire of [$net getName]"
        dict set occupied $name 1
        if {[dict exists $signal $name]} continue
        if {$supply && [$sbox getWireShapeType] eq "STRIPE"} {
          dict lappend straps [$net getName] [list $name $box]
        } else {
          dict lappend drawn $name $box
        }
      }
    }
  }
}
dict for {name flag} $signal { dict set occupied $name 1 }
dict for {name port} $pins {
  foreach shape [concat {*}$port] { dict set occupied [lindex $shape 0] 1 }
}

if {[llength $stray]} {
  error "abstract.tcl: [llength $stray] shapes lie in regions that the abstract would leave free:\n  [join [lrange $stray 0 19] "\n  "]"
}

# straps that are not yet pin boxes join their net's pins as a port of their own
dict for {net shapes} $straps {
  set known {}
  if {[dict exists $pins $net]} { set known [concat {*}[dict get $pins $net]] }
  set extra {}
  foreach shape $shapes {
    if {$shape ni $known && $shape ni $extra} { lappend extra $shape }
  }
  if {[llength $extra]} { dict lappend pins $net $extra }
}

# drawn shapes that lie inside a pin box of their layer are left out, such as a via's
# metal on its strap
set bin 20000
set pin_bins [dict create]
dict for {net ports} $pins {
  foreach shape [concat {*}$ports] {
    lassign $shape name box
    lassign $box x0 y0 x1 y1
    for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
      for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
        dict lappend pin_bins "$name $column $row" $box
      }
    }
  }
}
dict for {name boxes} $drawn {
  set kept {}
  foreach box [lsort -unique $boxes] {
    set key "$name [expr {[lindex $box 0] / $bin}] [expr {[lindex $box 1] / $bin}]"
    set inside 0
    if {[dict exists $pin_bins $key]} {
      foreach pin [dict get $pin_bins $key] {
        if {[contains $pin $box]} { set inside 1; break }
      }
    }
    if {!$inside} { lappend kept $box }
  }
  dict set drawn $name $kept
}

# LEF in microns from the die's lower left corner
lassign $outline die_x die_y
proc um {value} {
  string trimright [string trimright [format %.3f [expr {double($value) / $::unit}]] 0] .
}
proc rect {box} {
  global die_x die_y
  lassign $box x0 y0 x1 y1
  return "RECT  [um [expr {$x0 - $die_x}]] [um [expr {$y0 - $die_y}]] [um [expr {$x1 - $die_x}]] [um [expr {$y1 - $die_y}]] ;"
}

set file [open $::env(VIEW_LEF) w]
puts $file "# written by flow/ire_top/abstract.tcl from $::env(VIEW_SOURCE)"
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n    DATABASE MICRONS $unit ;\nEND UNITS\n"
set top [$block getName]
puts $file "MACRO $top\n  FOREIGN $top 0 0 ;\n  CLASS BLOCK ;\n  SIZE [um [$die dx]] BY [um [$die dy]] ;"

set signal_terms {}
set supply_terms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { lappend supply_terms $bterm } else { lappend signal_terms $bterm }
}
foreach bterm [concat [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $signal_terms] \
                      [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $supply_terms]] {
  set name [$bterm getName]
  set use [expr {[$bterm getSigType] in {POWER GROUND} ? [$bterm getSigType] : "SIGNAL"}]
  puts $file "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;"
  foreach port [dict get $pins $name] {
    puts $file "    PORT"
    set layer ""
    foreach shape [lsort -index 0 $port] {
      lassign $shape shape_layer box
      if {$shape_layer ne $layer} {
        puts $file "      LAYER $shape_layer ;"
        set layer $shape_layer
      }
      puts $file "        [rect $box]"
    }
    puts $file "    END"
  }
  puts $file "  END $name"
}

puts $file "  OBS"
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $occupied $name]} continue
  if {[dict exists $signal $name]} {
    set holes [expr {[dict exists $free $name] ? [dict get $free $name] : {}}]
    set boxes [subtract $outline $holes]
    set area 0.0
    foreach hole [subtract $outline [subtract $outline $holes]] {
      lassign $hole x0 y0 x1 y1
      set area [expr {$area + double($x1 - $x0) * ($y1 - $y0) / $unit / $unit}]
    }
    puts "abstract.tcl: $name obstructed over the outline less [format %.1f $area] um2 free"
  } else {
    set boxes [expr {[dict exists $drawn $name] ? [dict get $drawn $name] : {}}]
    puts "abstract.tcl: $name as drawn, [llength $boxes] obstructions beside the pins"
  }
  if {![llength $boxes]} continue
  puts $file "    LAYER $name ;"
  foreach box $boxes { puts $file "      [rect $box]" }
}
puts $file "  END\nEND $top\nEND LIBRARY"
close $file
puts "abstract.tcl: $::env(VIEW_LEF) from $::env(VIEW_SOURCE)"
