source [file join [file dirname [info script]] check_floorplan_procs.tcl]

if {[catch read_layout message]} {
  fail inputs unread placed_ire_top
  detail inputs [list $message]
  finish ire_top
}
set block [ord::get_db_block]
set die [box_um [$block getDieArea]]
lassign $die die_west die_south die_east die_north
set die_width [expr {$die_east - $die_west}]
set die_height [expr {$die_north - $die_south}]

# outline
item outline rectangle {
  judge outline [[$block getDieAreaPolygon] isRect] [fmt $die_width]x[fmt $die_height] rectangle
}

item die_aspect 1.25+-1% {
  set aspect [expr {$die_width / $die_height}]
  judge die_aspect [expr {abs($aspect / 1.25 - 1.0) <= 0.01}] [format %.4f $aspect] 1.2375-1.2625
}

# partitions: slots are counted from the south-west corner, column first
set slot_orientations [dict create \
  {0 2} R0 {1 2} R0 {2 2} MY \
  {0 1} R0             {2 1} MY \
  {0 0} MX {1 0} MX {2 0} R180]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend partitions $inst }
}

item partitions u_part0-7 {
  set names [lsort -dictionary [lmap inst $partitions { $inst getName }]]
  set wanted [lmap index {0 1 2 3 4 5 6 7} { string cat u_part $index }]
  set problems {}
  if {$names ne $wanted} { lappend problems "macros: $names" }
  foreach inst $partitions {
    if {[[$inst getMaster] getName] ne "ire_part"} { lappend problems "[$inst getName] is a [[$inst getMaster] getName]" }
    if {[$inst getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} { lappend problems "[$inst getName] unplaced" }
  }
  judge partitions [expr {![llength $problems]}] [llength $partitions] 8_ire_part_placed
  detail partitions $problems
}

proc slot_of {inst} {
  global die_west die_south die_width die_height
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set column [expr {int(floor(3 * (($x0 + $x1) / 2 - $die_west) / $die_width))}]
  set row [expr {int(floor(3 * (($y0 + $y1) / 2 - $die_south) / $die_height))}]
  list [expr {min(max($column, 0), 2)}] [expr {min(max($row, 0), 2)}]
}

set slots [dict create]
foreach inst $partitions { dict lappend slots [slot_of $inst] $inst }

item partition_slots 8_outer_slots {
  set problems {}
  dict for {slot insts} $slots {
    if {![dict exists $slot_orientations $slot]} { lappend problems "[lmap inst $insts { $inst getName }] in the centre slot" }
    if {[llength $insts] > 1} { lappend problems "[lmap inst $insts { $inst getName }] share slot $slot" }
  }
  set filled [llength [lmap slot [dict keys $slot_orientations] { if {![dict exists $slots $slot]} continue; set slot }]]
  judge partition_slots [expr {$filled == 8 && ![llength $problems]}] $filled/8 8/8
  detail partition_slots $problems
}

item partition_orientation plan_orientations {
  set right 0
  set wrong {}
  dict for {slot insts} $slots {
    foreach inst $insts {
      set wanted [expr {[dict exists $slot_orientations $slot] ? [dict get $slot_orientations $slot] : "none"}]
      if {[$inst getOrient] eq $wanted} { incr right } else { lappend wrong "[$inst getName] in slot $slot is [$inst getOrient], planned $wanted" }
    }
  }
  judge partition_orientation [expr {$right == 8 && ![llength $wrong]}] $right/8 8/8
  detail partition_orientation $wrong
}

# partition pins on the top's routing tracks, across each layer's preferred direction
item partition_pins_on_track all_on_track {
  set grids [dict create]
  foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set values [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    foreach value $values { dict set grids [$layer getName] [expr {2 * $value}] 1 }
  }
  set pins 0
  set off {}
  foreach inst $partitions {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      set box [$iterm getBBox]
      set key [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
      incr pins
      if {![dict exists $grids [$layer getName]]} { error "no tracks on [$layer getName]" }
      if {![dict exists $grids [$layer getName] $key]} {
        lappend off "[$inst getName]/[$mterm getName] on [$layer getName] at [box_text [box_um $box]]"
      }
    }
  }
  if {!$pins} { error "the partitions have no signal pins" }
  judge partition_pins_on_track [expr {![llength $off]}] [expr {$pins - [llength $off]}]/$pins $pins/$pins
  detail partition_pins_on_track $off
}

# channels between neighbouring slots and between the outer slots and the die edges
item channels <=12um {
  set widths {}
  set problems {}
  dict for {slot insts} $slots {
    lassign $slot column row
    lassign [box_um [[lindex $insts 0] getBBox]] x0 y0 x1 y1
    set name [[lindex $insts 0] getName]
    if {$column == 0} { lappend widths [list "$name west" [expr {$x0 - $die_west}]] }
    if {$column == 2} { lappend widths [list "$name east" [expr {$die_east - $x1}]] }
    if {$row == 0} { lappend widths [list "$name south" [expr {$y0 - $die_south}]] }
    if {$row == 2} { lappend widths [list "$name north" [expr {$die_north - $y1}]] }
    foreach neighbour [list [list [expr {$column + 1}] $row] [list $column [expr {$row + 1}]]] {
      if {![dict exists $slots $neighbour]} continue
      set other [lindex [dict get $slots $neighbour] 0]
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      if {[lindex $neighbour 0] != $column} {
        lappend widths [list "$name to [$other getName]" [expr {$ox0 - $x1}]]
      } else {
        lappend widths [list "$name to [$other getName]" [expr {$oy0 - $y1}]]
      }
    }
  }
  if {![llength $widths]} { error "no partition lies in an outer slot" }
  foreach entry $widths {
    lassign $entry where width
    if {$width > 12.0 + 1e-6 || $width < 0} { lappend problems "$where [fmt $width] um" }
  }
  set widest [tcl::mathfunc::max {*}[lmap entry $widths { lindex $entry 1 }]]
  set narrowest [tcl::mathfunc::min {*}[lmap entry $widths { lindex $entry 1 }]]
  judge channels [expr {![llength $problems]}] [fmt $narrowest]-[fmt $widest]um 0-12um
  detail channels $problems
}

# keep-out for the thermal sensor, and its corridor to the north edge
set keepout_x [expr {$die_west + 0.4 * $die_width}]
set keepout_y [expr {$die_south + 0.6 * $die_height}]
set keepout [list [expr {$keepout_x - 15.0}] [expr {$keepout_y - 15.0}] [expr {$keepout_x + 15.0}] [expr {$keepout_y + 15.0}]]
lassign $keepout keepout_west keepout_south keepout_east keepout_north
set margin [list [expr {$keepout_west - 2.0}] [expr {$keepout_south - 2.0}] [expr {$keepout_east + 2.0}] [expr {$keepout_north + 2.0}]]
set corridor [list $keepout_west $keepout_north [expr {$keepout_west + 4.0}] $die_north]
puts "  keepout: [box_text $keepout], blocked [box_text $margin], corridor [box_text $corridor]"

# coverage is judged 1 nm inside the region, for rounding to the database grid
proc shrink {region} {
  lassign $region x0 y0 x1 y1
  list [expr {$x0 + 0.001}] [expr {$y0 + 0.001}] [expr {$x1 - 0.001}] [expr {$y1 - 0.001}]
}

item keepout_cells 0_within_2um {
  lassign $margin mx0 my0 mx1 my1
  set inside {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} {
      lappend inside "[$inst getName] at [box_text [list $x0 $y0 $x1 $y1]]"
    }
  }
  judge keepout_cells [expr {![llength $inside]}] [llength $inside] 0
  detail keepout_cells $inside
}

item keepout_placement_blockage covered {
  set boxes [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    box_um [$blockage getBBox]
  }]
  set open [uncovered [shrink $margin] $boxes]
  judge keepout_placement_blockage [expr {![llength $open]}] [expr {[llength $open] ? "open" : "covered"}] covered
  detail keepout_placement_blockage [lmap piece $open { box_text $piece }]
}

set obstructions [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  dict lappend obstructions [$layer getName] [box_um $box]
}

proc layers_covering {region layers} {
  global obstructions
  set covered {}
  set open {}
  foreach layer $layers {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set pieces [uncovered [shrink $region] $boxes]
    if {[llength $pieces]} {
      lappend open "$layer open at [box_text [lindex $pieces 0]]"
    } else {
      lappend covered $layer
    }
  }
  list $covered $open
}

item keepout_routing_blockage M1-M7 {
  set layers {M1 M2 M3 M4 M5 M6 M7}
  lassign [layers_covering $margin $layers] covered open
  judge keepout_routing_blockage [expr {![llength $open]}] [llength $covered]/7 7/7
  detail keepout_routing_blockage $open
}

item corridor M6_M7 {
  lassign [layers_covering $corridor {M6 M7}] covered open
  judge corridor [expr {![llength $open]}] [llength $covered]/2 2/2
  detail corridor $open
}

# port sides of the interface: streams in, APB, clocks, resets and test inputs west, the rest east
set port_sides {
  s_axis_in_* west s_axis_res_* west s_axis_wgt_* west apb_* west
  clk west pclk west rst_n west presetn west scan_en west test_mode west scan_in* west
  m_axis_out_* east irq east scan_out* east
}
set die_box [$block getDieArea]
item pin_sides west_east_by_port {
  set count 0
  set astray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $port_sides {
      if {[string match $pattern $name]} { set wanted $side; break }
    }
    if {$wanted eq ""} { lappend astray "$name has no side in the port table"; continue }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} { lappend astray "$name unplaced"; continue }
    foreach box $boxes {
      set side inside
      if {[$box xMin] == [$die_box xMin]} { set side west }
      if {[$box xMax] == [$die_box xMax]} { set side east }
      if {[$box yMin] == [$die_box yMin]} { set side south }
      if {[$box yMax] == [$die_box yMax]} { set side north }
      if {$side ne $wanted} {
        lappend astray "$name on the $side edge at [box_text [box_um $box]], planned $wanted"
        break
      }
    }
  }
  if {!$count} { error "the block has no signal pins" }
  judge pin_sides [expr {![llength $astray]}] [expr {$count - [llength $astray]}]/$count $count/$count
  detail pin_sides $astray
}

check_routing_layers M2 M7
check_row_taps $block

finish ire_top
