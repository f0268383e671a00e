source [file join [file dirname [info script]] check_floorplan_procs.tcl]

if {[catch read_layout message]} {
  fail inputs unread placed_ire_part
  detail inputs [list $message]
  finish ire_part
}
set block [ord::get_db_block]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_west core_south core_east core_north

# outline
item outline rectangle {
  set shape [$block getDieAreaPolygon]
  set size "[fmt [expr {[lindex $die 2] - [lindex $die 0]}]]x[fmt [expr {[lindex $die 3] - [lindex $die 1]}]]"
  judge outline [$shape isRect] $size rectangle
}

# Utilization counts cells, taps and macros, but no fill or decap (class CORE SPACER).
# The final layout must lie within half a point of 53 % on either side: the outline is set
# from the measured content, and repair moves the cell area by a few tenths of a point. After
# placement, before the clock tree and repair, the figure only has to lie within 5 points.
set stage [setting FLOORPLAN_STAGE final]
item utilization 53% {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match COVER* [$master getType]]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
  set percent [expr {100.0 * $area / $core_area}]
  set figure [format %.2f%% $percent]
  switch $stage {
    final { judge utilization [expr {abs($percent - 53.0) <= 0.5}] $figure "52.5%-53.5%" }
    place {
      judge utilization [expr {abs($percent - 53.0) <= 5.0}] $figure "48%-58%"
      detail utilization [list "placement stage: the final layout is held to 52.5 % to 53.5 %"]
    }
    default { error "FLOORPLAN_STAGE is '$stage', not place or final" }
  }
}

# macros
set planned_macros {fakeram_256x64 4 fakeram7_128x64 2 fakeram_32x46 2}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}

item macro_count 8 {
  set found [dict create]
  foreach inst $macros { dict incr found [[$inst getMaster] getName] }
  set ok [expr {[llength $macros] == 8}]
  dict for {master count} $planned_macros {
    if {![dict exists $found $master] || [dict get $found $master] != $count} { set ok 0 }
  }
  judge macro_count $ok [llength $macros] 8
  if {!$ok} { detail macro_count [list "found $found"] }
}

item macros_placed all_placed {
  set unplaced [lmap inst $macros {
    if {[$inst getPlacementStatus] in {PLACED FIRM FIXED LOCKED COVER}} continue
    $inst getName
  }]
  judge macros_placed [expr {[llength $macros] && ![llength $unplaced]}] [expr {[llength $macros] - [llength $unplaced]}]/[llength $macros] all_placed
  detail macros_placed $unplaced
}

item macros_inside_core 0_outside {
  set outside {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_west - 1e-6 || $y0 < $core_south - 1e-6 || $x1 > $core_east + 1e-6 || $y1 > $core_north + 1e-6} {
      lappend outside "[$inst getName] at [box_text [list $x0 $y0 $x1 $y1]], core [box_text $core]"
    }
  }
  judge macros_inside_core [expr {![llength $outside]}] "[llength $outside]_outside" 0_outside
  detail macros_inside_core $outside
}

# each macro lies against a core edge or against another macro, so no short row is left beside it
item macros_flush 0_loose {
  set loose {}
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set anchored 0
    foreach gap [list [expr {$x0 - $core_west}] [expr {$core_east - $x1}] [expr {$y0 - $core_south}] [expr {$core_north - $y1}]] {
      if {[touching [expr {abs($gap)}]]} { set anchored 1 }
    }
    foreach other $macros {
      if {$anchored || $other eq $inst} continue
      lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
      set share_y [expr {min($y1, $oy1) - max($y0, $oy0) > 0}]
      set share_x [expr {min($x1, $ox1) - max($x0, $ox0) > 0}]
      if {$share_y && ([touching [expr {$ox0 - $x1}]] || [touching [expr {$x0 - $ox1}]])} { set anchored 1 }
      if {$share_x && ([touching [expr {$oy0 - $y1}]] || [touching [expr {$y0 - $oy1}]])} { set anchored 1 }
    }
    if {!$anchored} { lappend loose "[$inst getName] at [box_text [list $x0 $y0 $x1 $y1]]" }
  }
  judge macros_flush [expr {[llength $macros] && ![llength $loose]}] "[llength $loose]_loose" 0_loose
  detail macros_flush $loose
}

# row banks: two columns of two at the west edge of the core, a spine of about 20 um between them
set banks [lmap inst $macros { if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue; set inst }]
set columns [dict create]
foreach inst $banks { dict lappend columns [[$inst getBBox] xMin] $inst }

item bank_block 2x2_west_spine_20+-2um {
  if {[llength $banks] != 4 || [dict size $columns] != 2} {
    error "[llength $banks] row banks in [dict size $columns] columns"
  }
  lassign [lsort -integer [dict keys $columns]] west_x east_x
  set problems {}
  set bottoms {}
  foreach x [list $west_x $east_x] {
    set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $x]]
    if {[llength $column] != 2} { lappend problems "[llength $column] banks at x [fmt [um $x]]"; continue }
    lassign $column lower upper
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {![touching $gap]} { lappend problems "banks at x [fmt [um $x]] are [fmt $gap] um apart" }
    lappend bottoms [um [[$lower getBBox] yMin]]
  }
  if {[llength $bottoms] == 2 && abs([lindex $bottoms 0] - [lindex $bottoms 1]) > 0.270} {
    lappend problems "the columns start at y [fmt [lindex $bottoms 0]] and [fmt [lindex $bottoms 1]]"
  }
  set west_edge [um $west_x]
  if {![touching [expr {$west_edge - $core_west}]]} {
    lappend problems "the west column stands [fmt [expr {$west_edge - $core_west}]] um from the core edge"
  }
  set west_bank [lindex [dict get $columns $west_x] 0]
  set spine [um [expr {$east_x - [[$west_bank getBBox] xMax]}]]
  if {abs($spine - 20.0) > 2.0} { lappend problems "spine [fmt $spine] um" }
  judge bank_block [expr {![llength $problems]}] spine_[fmt $spine]um 2x2_west_spine_20+-2um
  detail bank_block $problems
}

item bank_pins_face_spine 4/4 {
  if {[dict size $columns] != 2} { error "the row banks do not form two columns" }
  lassign [lsort -integer [dict keys $columns]] west_x east_x
  set facing 0
  set away {}
  foreach x [list $west_x $east_x] wanted {east west} {
    foreach inst [dict get $columns $x] {
      set edge [pin_edge $inst]
      if {$edge eq $wanted} { incr facing } else { lappend away "[$inst getName] [$inst getOrient]: pins $edge, spine $wanted" }
    }
  }
  judge bank_pins_face_spine [expr {![llength $away]}] $facing/4 4/4
  detail bank_pins_face_spine $away
}

# pins
set die_box [$block getDieArea]
item pins_east_lower all_east_lower_half {
  set middle [expr {([$die_box yMin] + [$die_box yMax]) / 2.0}]
  set count 0
  set astray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} { lappend astray "[$bterm getName] unplaced"; continue }
    foreach box $boxes {
      if {[$box xMax] != [$die_box xMax] || [$box yMax] > $middle} {
        lappend astray "[$bterm getName] at [box_text [box_um $box]]"
        break
      }
    }
  }
  if {!$count} { error "the block has no signal pins" }
  judge pins_east_lower [expr {![llength $astray]}] [expr {$count - [llength $astray]}]/$count "$count/$count"
  detail pins_east_lower $astray
}

item supply_pins_m5 VDD_VSS_on_M5 {
  set kinds {}
  set shapes 0
  set astray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set own 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr own
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M5"} { lappend astray "[$bterm getName] on $layer" }
      }
    }
    if {$own} { lappend kinds [$bterm getSigType] }
    incr shapes $own
  }
  set ok [expr {"POWER" in $kinds && "GROUND" in $kinds && ![llength $astray]}]
  judge supply_pins_m5 $ok ${shapes}_shapes VDD_VSS_on_M5
  if {!("POWER" in $kinds && "GROUND" in $kinds)} { detail supply_pins_m5 [list "supply pins found for: $kinds"] }
  detail supply_pins_m5 [lsort -unique $astray]
}

# rows: R0 and MX by turns from the bottom row up
item rows_mirrored R0_MX_by_turns {
  set rows [$block getRows]
  if {![llength $rows]} { error "the block has no rows" }
  set height [[[lindex $rows 0] getSite] getHeight]
  set bottom [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]]
  set first {}
  foreach row $rows { if {[lindex [$row getOrigin] 1] == $bottom} { set first [$row getOrient] } }
  set flipped [dict create R0 MX MX R0]
  set wrong {}
  foreach row $rows {
    set offset [expr {[lindex [$row getOrigin] 1] - $bottom}]
    if {$offset % $height} { lappend wrong "[$row getName] off the row grid"; continue }
    set expected [expr {($offset / $height) % 2 ? [dict get $flipped $first] : $first}]
    if {$first ni {R0 MX} || [$row getOrient] ne $expected} { lappend wrong "[$row getName] [$row getOrient], expected $expected" }
  }
  judge rows_mirrored [expr {![llength $wrong]}] "[llength $wrong]/[llength $rows]_wrong" R0_MX_by_turns
  detail rows_mirrored $wrong
}

check_row_taps $block
check_routing_layers M1 M5

# scan chains: a link is an SI pin fed, through buffers, inverters or latches, by a flop or by scan_in
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $kinds $name]} continue
  if {[$master findMTerm SI] ne "NULL"} {
    dict set kinds $name scan
  } elseif {[regexp {^(DFF|SDF)} $name]} {
    dict set kinds $name flop
  } elseif {[regexp {^(DHL|DLL)} $name]} {
    dict set kinds $name latch
  } elseif {[regexp {^(BUF|HB|INV)} $name]} {
    dict set kinds $name buffer
  } else {
    dict set kinds $name other
  }
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return none
}

proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {[lindex $driver 0] ne "pin"} { return $driver }
    set inst [[lindex $driver 1] getInst]
    switch [dict get $::kinds [[$inst getMaster] getName]] {
      scan - flop { return [list flop $inst] }
      buffer { set net [[$inst findITerm A] getNet] }
      latch { set net [[$inst findITerm D] getNet] }
      default { return [list other [$inst getName]] }
    }
  }
  return none
}

# the scan_out port that a flop's output reaches through at most twelve cells that are not flops:
# the final layout puts the test_mode gate, hold buffers and repair buffers on that path
proc scan_output {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} { return $index }
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set cell [$sink getInst]
        if {[dict get $::kinds [[$cell getMaster] getName]] in {scan flop}} continue
        foreach pin [$cell getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
        }
      }
    }
    set nets $next
  }
  return ""
}

item scan_chains 8 {
  set scan_flops {}
  set plain_flops 0
  foreach inst [$block getInsts] {
    # spare flops stay off the chains until an ECO takes them; the spare check holds them there
    if {[string match spare_* [$inst getName]]} continue
    switch [dict get $kinds [[$inst getMaster] getName]] {
      scan { lappend scan_flops $inst }
      flop { incr plain_flops }
    }
  }
  if {![llength $scan_flops]} { error "the block has no scan flops" }

  set heads [dict create]
  set successors [dict create]
  set unlinked {}
  foreach inst $scan_flops {
    set source [scan_source [$inst findITerm SI]]
    switch [lindex $source 0] {
      port {
        if {[regexp {^scan_in\[(\d+)\]$} [lindex $source 1] -> index]} {
          dict lappend heads $index $inst
        } else {
          lappend unlinked "[$inst getName] from port [lindex $source 1]"
        }
      }
      flop { dict lappend successors [lindex $source 1] $inst }
      other { lappend unlinked "[$inst getName] from [lindex $source 1]" }
      default { lappend unlinked "[$inst getName] unconnected" }
    }
  }
  set linked [expr {[llength $scan_flops] - [llength $unlinked]}]
  set waiting_items {scan_chains scan_balance scan_coverage scan_outputs}
  if {$linked == 0} {
    foreach name $waiting_items {
      if {[setting FLOORPLAN_REQUIRE_SCAN 0]} {
        fail $name unstitched stitched
      } else {
        not_yet $name unstitched stitched
      }
    }
    detail scan_chains [list "[llength $scan_flops] scan flops, none on a chain"]
    return
  }

  set lengths [dict create]
  set tails [dict create]
  set faults {}
  set chained 0
  dict for {index head} $heads {
    if {[llength $head] > 1} { lappend faults "scan_in\[$index\] feeds [llength $head] flops" }
    set seen [dict create]
    set walk [list [lindex $head 0]]
    set tail {}
    while {[llength $walk]} {
      set inst [lindex $walk 0]
      set walk [lrange $walk 1 end]
      if {[dict exists $seen $inst]} { lappend faults "chain $index loops at [$inst getName]"; break }
      dict set seen $inst 1
      set next [expr {[dict exists $successors $inst] ? [dict get $successors $inst] : {}}]
      if {[llength $next] > 1} { lappend faults "chain $index forks at [$inst getName]" }
      if {![llength $next]} { lappend tail $inst }
      lappend walk {*}$next
    }
    dict set lengths $index [dict size $seen]
    dict set tails $index $tail
    incr chained [dict size $seen]
  }

  set chains [dict size $heads]
  judge scan_chains [expr {$chains == 8 && ![llength $faults]}] $chains 8
  detail scan_chains $faults
  if {!$chains} {
    fail scan_balance none longest<=1.1*shortest
    fail scan_coverage 0/[llength $scan_flops] all_flops
    fail scan_outputs none scan_in\[i\]->scan_out\[i\]
    return
  }

  set sizes [dict values $lengths]
  set longest [tcl::mathfunc::max {*}$sizes]
  set shortest [tcl::mathfunc::min {*}$sizes]
  judge scan_balance [expr {$longest <= 1.1 * $shortest}] "${shortest}-${longest}" longest<=1.1*shortest

  set flops [expr {[llength $scan_flops] + $plain_flops}]
  judge scan_coverage [expr {$chained == $flops}] $chained/$flops "$flops/$flops"
  detail scan_coverage [concat $unlinked [expr {$plain_flops ? [list "$plain_flops flops without a scan input"] : {}}]]

  set astray {}
  dict for {index tail} $tails {
    set reached [expr {[llength $tail] == 1 ? [scan_output [lindex $tail 0]] : ""}]
    if {$reached ne $index} { lappend astray "chain $index ends at scan_out\[$reached\]" }
  }
  judge scan_outputs [expr {![llength $astray]}] "[expr {$chains - [llength $astray]}]/$chains" scan_in\[i\]->scan_out\[i\]
  detail scan_outputs $astray
}

finish ire_part
