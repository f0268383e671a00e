namespace eval spares {
  variable rows {}
  variable excluded {}
  variable row_height 0.27
  # legalization spreads a group by about a micron, which must not reach an excluded area
  variable clearance 1.0
}

proc spares::setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "spares: $name is not set" }
  return $::env($name)
}

proc spares::um {value} { ord::dbu_to_microns $value }

proc spares::box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc spares::inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# master:count pairs of one group, the flop first when this group has one
proc spares::mix {group} {
  set every [setting SPARE_FLOP_EVERY]
  if {$every ni {1 2}} { error "spares: SPARE_FLOP_EVERY is $every, not 1 or 2" }
  set cells {}
  foreach pair [setting SPARE_MIX] {
    if {![regexp {^([^:]+):([0-9]+)$} $pair -> name count]} { error "spares: SPARE_MIX entry $pair is not master:count" }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    if {[$master isSequential] && $group % $every != 0} continue
    lappend cells $master $count
  }
  return $cells
}

# lower-case function of a master, INVx1_ASAP7_75t_R giving inv
proc spares::function {master} {
  string tolower [regsub {x[0-9]+[a-z0-9]*_.*$} [$master getName] {}]
}

# clock gates are not registers of the distance rule
proc spares::is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
        && ![string match spare_* [$inst getName]]}
}

proc spares::registers {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      set box [$inst getBBox]
      lappend found [list [$inst getName] [um [$box xCenter]] [um [$box yCenter]]]
    }
  }
  return $found
}

# row pieces by row index from the core's south edge, each a list of x intervals
proc spares::index_rows {block} {
  variable rows
  variable row_height
  set rows [dict create]
  set core_south [um [[$block getCoreArea] yMin]]
  set first [lindex [$block getRows] 0]
  set row_height [um [[$first getSite] getHeight]]
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    dict lappend rows [expr {round(($y0 - $core_south) / $row_height)}] [list $x0 $x1]
  }
  dict set rows south $core_south
}

# no cell of a group may fall on a placement blockage or within the margin around one
proc spares::exclude_blockages {block margin} {
  variable excluded
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    lappend excluded [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
}

proc spares::exclude {box} {
  variable excluded
  lappend excluded $box
}

# a group fits at a centre where the rows of its footprint run on both sides of it
proc spares::free {x y half_width half_rows} {
  variable rows
  variable excluded
  variable row_height
  variable clearance
  set half_height [expr {($half_rows + 0.5) * $row_height + $clearance}]
  set clear_width [expr {$half_width + $clearance}]
  foreach box $excluded {
    lassign $box x0 y0 x1 y1
    if {$x + $clear_width > $x0 && $x - $clear_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} { return 0 }
  }
  set centre_row [expr {int(floor(($y - [dict get $rows south]) / $row_height))}]
  for {set row [expr {$centre_row - $half_rows}]} {$row <= $centre_row + $half_rows} {incr row} {
    if {![dict exists $rows $row]} { return 0 }
    set fits 0
    foreach piece [dict get $rows $row] {
      lassign $piece x0 x1
      if {$x - $half_width >= $x0 && $x + $half_width <= $x1} { set fits 1; break }
    }
    if {!$fits} { return 0 }
  }
  return 1
}

# the free centre nearest to a point, searched in rings of Manhattan distance
proc spares::nearest_free {x y area radius step half_width half_rows} {
  if {[inside $x $y $area] && [free $x $y $half_width $half_rows]} { return [list $x $y] }
  for {set ring 1} {$ring * $step <= $radius} {incr ring} {
    for {set i -$ring} {$i <= $ring} {incr i} {
      set j [expr {$ring - abs($i)}]
      foreach dy [lsort -unique [list $j [expr {-$j}]]] {
        set cx [expr {$x + $i * $step}]
        set cy [expr {$y + $dy * $step}]
        if {[inside $cx $cy $area] && [free $cx $cy $half_width $half_rows]} { return [list $cx $cy] }
      }
    }
  }
  return {}
}

proc spares::distance {x0 y0 x1 y1} { expr {abs($x0 - $x1) + abs($y0 - $y1)} }

proc spares::uncovered {registers centres reach} {
  set left {}
  foreach register $registers {
    lassign $register name x y
    set covered 0
    foreach centre $centres {
      if {[distance $x $y {*}$centre] <= $reach} { set covered 1; break }
    }
    if {!$covered} { lappend left $register }
  }
  return $left
}

# Group centres: a regular grid over each area (name and box), every point moved to the nearest
# free centre within half a pitch, and kept only where a register lies within reach. Then, while a
# register is left uncovered, a group goes to the free point near it that covers the most such
# registers.
proc spares::centres {areas registers pitch reach half_width half_rows} {
  set centres {}
  set labels {}
  foreach {label area} $areas {
    lassign $area x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch)))}]
    set lines [expr {max(1, int(ceil(($y1 - $y0) / $pitch)))}]
    set step_x [expr {($x1 - $x0) / $columns}]
    set step_y [expr {($y1 - $y0) / $lines}]
    for {set j 0} {$j < $lines} {incr j} {
      for {set i 0} {$i < $columns} {incr i} {
        set point [nearest_free [expr {$x0 + ($i + 0.5) * $step_x}] [expr {$y0 + ($j + 0.5) * $step_y}] \
          $area [expr {$pitch / 2.0}] 0.5 $half_width $half_rows]
        if {![llength $point]} continue
        set needed 0
        foreach register $registers {
          if {[distance {*}[lrange $register 1 2] {*}$point] <= $reach} { set needed 1; break }
        }
        if {$needed} {
          lappend centres $point
          lappend labels $label
        }
      }
    }
  }

  set left [uncovered $registers $centres $reach]
  while {[llength $left]} {
    lassign [lindex $left 0] name x y
    set best {}
    set best_count 0
    foreach {label area} $areas {
      for {set dx [expr {-$reach}]} {$dx <= $reach} {set dx [expr {$dx + 1.0}]} {
        set span [expr {$reach - abs($dx)}]
        for {set dy [expr {-$span}]} {$dy <= $span} {set dy [expr {$dy + 1.0}]} {
          set cx [expr {$x + $dx}]
          set cy [expr {$y + $dy}]
          if {![inside $cx $cy $area] || ![free $cx $cy $half_width $half_rows]} continue
          set count 0
          foreach register $left {
            if {[distance {*}[lrange $register 1 2] $cx $cy] <= $reach} { incr count }
          }
          if {$count > $best_count} {
            set best [list $cx $cy]
            set best_label $label
            set best_count $count
          }
        }
      }
    }
    if {![llength $best]} { error "spares: no free place for a group within $reach um of $name at $x $y" }
    lappend centres $best
    lappend labels $best_label
    set left [uncovered $left [list $best] $reach]
  }
  return [list $centres $labels]
}

proc spares::by_width {widths a b} {
  expr {[lindex $widths $a] < [lindex $widths $b] ? -1 : ([lindex $widths $a] > [lindex $widths $b] ? 1 : $b - $a)}
}

proc spares::tie_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "spares: [$inst getName] has no output"
}

# One group: ties and spares laid out left to right over the rows around the centre, for
# the detailed placer to legalize. Flop inputs go to the tie-low; combinational inputs to the
# tie-high, which holds every output at a constant.
proc spares::make_group {block group x y group_region} {
  variable row_height
  set tag [format g%02d $group]
  set low_master [[ord::get_db] findMaster [setting SPARE_TIE_LOW]]
  set high_master [[ord::get_db] findMaster [setting SPARE_TIE_HIGH]]
  if {$low_master eq "NULL" || $high_master eq "NULL"} { error "spares: no tie master" }

  set cells [list [list $low_master spare_${tag}_tielo] [list $high_master spare_${tag}_tiehi]]
  foreach {master count} [mix $group] {
    for {set k 1} {$k <= $count} {incr k} {
      lappend cells [list $master spare_${tag}_[function $master]_$k]
    }
  }

  # three lines, each cell onto the shortest one, widest cells first
  set widths {}
  foreach cell $cells { lappend widths [um [[lindex $cell 0] getWidth]] }
  set lines {0.0 0.0 0.0}
  set slots [dict create]
  foreach index [lsort -integer -decreasing -command [list spares::by_width $widths] [lsearch -all $cells *]] {
    set line [lsearch -exact $lines [tcl::mathfunc::min {*}$lines]]
    dict set slots $index [list $line [lindex $lines $line]]
    lset lines $line [expr {[lindex $lines $line] + [lindex $widths $index]}]
  }
  set made {}
  foreach cell $cells index [lsearch -all $cells *] {
    lassign $cell master name
    lassign [dict get $slots $index] line cursor
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "spares: $name could not be made" }
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu [expr {$x - [lindex $lines $line] / 2 + $cursor}]] \
      [ord::microns_to_dbu [expr {$y + ($line - 1.5) * $row_height}]]
    $inst setPlacementStatus PLACED
    if {$group_region ne "NULL"} { $group_region addInst $inst }
    lappend made $inst
  }

  set low [odb::dbNet_create $block spare_${tag}_lo]
  set high [odb::dbNet_create $block spare_${tag}_hi]
  [tie_pin [lindex $made 0]] connect $low
  [tie_pin [lindex $made 1]] connect $high
  foreach inst [lrange $made 2 end] {
    set tie [expr {[[$inst getMaster] isSequential] ? $low : $high}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie }
    }
  }

  # a dont_touch flop stops the tree builder, so flops stay free
  foreach inst $made {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return $made
}

# The groups, their supplies and a table of them in RESULTS_DIR. Areas and labels are name and
# box pairs; a group's label is the first that holds its centre, else its area's name.
proc spares::place {block areas {named {}}} {
  set pitch [setting SPARE_PITCH]
  set reach [expr {[setting SPARE_REACH] - [setting SPARE_MARGIN]}]
  index_rows $block

  set registers [registers $block]
  if {![llength $registers]} { error "spares: the block has no registers" }
  set half_width 1.5
  set half_rows 1
  lassign [centres $areas $registers $pitch $reach $half_width $half_rows] centres labels

  set table [open $::env(RESULTS_DIR)/spare_groups.txt w]
  puts $table "# group x y area, the centre in um as the spare stage placed it"
  set group 0
  set made 0
  foreach centre $centres label $labels {
    incr group
    lassign $centre x y
    foreach {name box} $named {
      if {[inside $x $y $box]} { set label $name; break }
    }
    set group_region NULL
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {[inside $x $y [box_um $box]]} {
          set group_region [lindex [$region getGroups] 0]
        }
      }
    }
    incr made [llength [make_group $block $group $x $y $group_region]]
    puts $table [format "g%02d %.3f %.3f %s" $group $x $y $label]
  }
  close $table

  global_connect
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }

  set left [uncovered $registers $centres [setting SPARE_REACH]]
  puts [format "spares: %d groups, %d cells, for %d registers within %.1f um (%d left)" \
    $group $made [llength $registers] $reach [llength $left]]
}
