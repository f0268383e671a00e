set faults {}
set lines {}

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc fault {kind text} {
  lappend ::faults "$kind: $text"
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not given" }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} { error "cannot read $path" }
  return $path
}

# plain settings of a make file: =, :=, ?= and += on one line each
proc settings {path} {
  set file [open [readable $path]]
  set text [read $file]
  close $file
  set found [dict create]
  foreach line [split $text \n] {
    regsub {#.*$} $line {} line
    if {![regexp {^\s*(?:export\s+)?(SPARE_[A-Z_]+)\s*(\+=|:=|\?=|=)\s*(.*?)\s*$} $line -> name operator value]} continue
    if {$operator eq "+=" && [dict exists $found $name]} { set value "[dict get $found $name] $value" }
    dict set found $name $value
  }
  return $found
}

proc um {value} { ord::dbu_to_microns $value }

proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc check {} {
  set level [need SPARES_LEVEL]
  set config [settings [need SPARES_CONFIG]]
  foreach name {SPARE_MIX SPARE_FLOP_EVERY SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_REACH} {
    if {![dict exists $config $name]} { error "$name is not set in $::env(SPARES_CONFIG)" }
  }
  set reach [dict get $config SPARE_REACH]
  set every [dict get $config SPARE_FLOP_EVERY]
  read_db [readable [need SPARES_ODB]]
  set block [ord::get_db_block]
  set db [ord::get_db]

  # expected cells of a group by name suffix
  set combinational [dict create tielo [dict get $config SPARE_TIE_LOW] tiehi [dict get $config SPARE_TIE_HIGH]]
  set sequential [dict create]
  foreach pair [dict get $config SPARE_MIX] {
    if {![regexp {^([^:]+):([0-9]+)$} $pair -> name count]} { error "SPARE_MIX entry $pair is not master:count" }
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no master $name in the database" }
    set function [string tolower [regsub {x[0-9]+[a-z0-9]*_.*$} $name {}]]
    for {set k 1} {$k <= $count} {incr k} {
      if {[$master isSequential]} {
        dict set sequential ${function}_$k $name
      } else {
        dict set combinational ${function}_$k $name
      }
    }
  }

  # the group table of the spare stage
  set table [dict create]
  set file [open [readable [need SPARES_GROUPS]]]
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {![regexp {^g([0-9]+) (\S+) (\S+) (\S+)$} $line -> number x y area]} { error "unparsed group line: $line" }
    dict set table [scan $number %d] $area
  }
  close $file
  if {![dict size $table]} { error "$::env(SPARES_GROUPS) lists no group" }

  # chained instances
  set chained [dict create]
  set file [open [readable [need SPARES_CHAINS]]]
  foreach line [split [read $file] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 3} { error "unparsed chain line: $line" }
    dict set chained [lindex [split $line] 2] 1
  }
  close $file
  if {![dict size $chained]} { error "$::env(SPARES_CHAINS) lists no register" }

  # spares by group
  set groups [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_g([0-9]+)_(.+)$} $name -> number suffix]} {
      fault naming "$name is not spare_gNN_<function><k>"
      continue
    }
    dict lappend groups [scan $number %d] [list $suffix $inst]
  }

  set masters_seen [dict create]
  set regions_seen [dict create]
  set centres [dict create]
  set area 0.0
  set cells 0
  set blocked {}
  foreach blockage [$block getBlockages] { lappend blocked [list placement [box_um [$blockage getBBox]]] }
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M1"} { lappend blocked [list M1 [box_um [$obstruction getBBox]]] }
  }
  if {[dict exists $config SPARE_BANK_MASTER]} {
    set band [dict get $config SPARE_PIN_BAND]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne [dict get $config SPARE_BANK_MASTER]} continue
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set west 1e9
      set east -1e9
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        set west [expr {min($west, $px0)}]
        set east [expr {max($east, $px1)}]
      }
      if {abs($west - $x0) < 0.5} {
        lappend blocked [list pin_band [list [expr {$x0 - $band}] $y0 $x0 $y1]]
      } elseif {abs($east - $x1) < 0.5} {
        lappend blocked [list pin_band [list $x1 $y0 [expr {$x1 + $band}] $y1]]
      } else {
        error "the pins of [$inst getName] lie on neither its west nor its east edge"
      }
    }
    if {![llength [lsearch -all -index 0 $blocked pin_band]]} { error "no row bank [dict get $config SPARE_BANK_MASTER] found" }
  }

  dict for {group members} $groups {
    set tag [format g%02d $group]
    if {![dict exists $table $group]} {
      fault table "$tag has cells but no line in the group table"
      set region unlisted
    } else {
      set region [dict get $table $group]
    }
    set expected $combinational
    if {$group % $every == 0} { set expected [dict merge $expected $sequential] }
    set low_net [$block findNet spare_${tag}_lo]
    set high_net [$block findNet spare_${tag}_hi]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign $member suffix inst
      set name [$inst getName]
      set master [$inst getMaster]
      if {![dict exists $expected $suffix]} {
        fault mix "$name is not in the group's mix"
      } elseif {[$master getName] ne [dict get $expected $suffix]} {
        fault mix "$name is [$master getName], not [dict get $expected $suffix]"
      }
      dict unset expected $suffix
      set function [regsub {_[0-9]+$} $suffix {}]
      dict incr masters_seen "$function [$master getName]"
      dict incr regions_seen "$region $function"
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      incr cells
      set box [box_um [$inst getBBox]]
      set sum_x [expr {$sum_x + ([lindex $box 0] + [lindex $box 2]) / 2}]
      set sum_y [expr {$sum_y + ([lindex $box 1] + [lindex $box 3]) / 2}]

      if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} { fault placement "$name is [$inst getPlacementStatus]" }
      foreach entry $blocked {
        lassign $entry kind blocked_box
        if {[overlaps $box $blocked_box]} { fault placement "$name lies on the $kind blockage $blocked_box" }
      }

      set is_flop [$master isSequential]
      if {$is_flop && [$inst isDoNotTouch]} { fault dont_touch "$name is a dont_touch flop, which stops the tree builder" }
      if {!$is_flop && ![$inst isDoNotTouch]} { fault dont_touch "$name is not dont_touch" }
      if {[dict exists $chained $name]} { fault chain "$name is on a scan chain" }

      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} {
          if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} { fault supply "$name/$pin is not on a supply" }
          continue
        }
        if {$suffix in {tielo tiehi}} {
          set wanted [expr {$suffix eq "tielo" ? $low_net : $high_net}]
          if {$wanted eq "NULL" || $net ne $wanted} { fault tie "$name/$pin does not drive spare_${tag}_[string range $suffix 3 end]" }
          continue
        }
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL"} { fault output "$name/$pin is connected to [$net getName]" }
          continue
        }
        set ties [expr {$is_flop ? [list $low_net] : [list $low_net $high_net]}]
        if {$net eq "NULL"} {
          fault input "$name/$pin is unconnected"
        } elseif {$net ni $ties || $net eq "NULL"} {
          fault input "$name/$pin is on [$net getName], not on its group's tie"
        } elseif {$is_flop && $pin eq "CLK" && [$net getSigType] eq "CLOCK"} {
          fault clock "$name/CLK is on a clock net"
        }
      }
    }
    dict for {suffix master} $expected { fault mix "spare_${tag}_$suffix ($master) is missing" }
    dict set centres $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]

    # a tie net holds its tie and its own group's spare inputs, nothing else
    foreach net [list $low_net $high_net] kind {lo hi} {
      if {$net eq "NULL"} {
        fault tie "spare_${tag}_$kind is missing"
        continue
      }
      if {![$net isDoNotTouch]} { fault dont_touch "net spare_${tag}_$kind is not dont_touch" }
      if {[$net getSigType] eq "CLOCK"} { fault clock "net spare_${tag}_$kind is a clock net" }
      if {[llength [$net getBTerms]]} { fault tie "net spare_${tag}_$kind reaches a port" }
      foreach iterm [$net getITerms] {
        if {![string match spare_${tag}_* [[$iterm getInst] getName]]} {
          fault tie "net spare_${tag}_$kind reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  dict for {group region} $table {
    if {![dict exists $groups $group]} { fault table [format "g%02d is in the group table but has no cells" $group] }
  }
  if {![dict size $groups]} { fault mix "the block holds no spare cells" }

  say "spare cells of $level in [file tail $::env(SPARES_ODB)]"
  say ""
  say "cells by function and master"
  say [format "  %-10s %-22s %6s" function master cells]
  foreach key [lsort [dict keys $masters_seen]] {
    say [format "  %-10s %-22s %6d" {*}$key [dict get $masters_seen $key]]
  }
  say [format "  %d groups, %d cells, %.2f um2" [dict size $groups] $cells $area]
  say ""
  say "cells by area and function"
  set functions [lsort -unique [lmap key [dict keys $regions_seen] { lindex $key 1 }]]
  set areas [lsort -unique [lmap key [dict keys $regions_seen] { lindex $key 0 }]]
  say "  [format %-18s area] [join [lmap function $functions { format %6s $function }] { }]"
  foreach region $areas {
    set counts [lmap function $functions { expr {[dict exists $regions_seen "$region $function"] ? [dict get $regions_seen "$region $function"] : 0} }]
    say "  [format %-18s $region] [join [lmap count $counts { format %6d $count }] { }]"
  }

  # distance from every register to the nearest group centre, Manhattan
  set bins [list 5 10 15 20 25 30 40 60]
  set histogram [lrepeat [expr {[llength $bins] + 1}] 0]
  set worst -1
  set worst_name ""
  set worst_group ""
  set registers 0
  set far 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]
        || [string match spare_* [$inst getName]]} continue
    incr registers
    set box [box_um [$inst getBBox]]
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
    set nearest 1e9
    set nearest_group ""
    dict for {group centre} $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    set bin 0
    while {$bin < [llength $bins] && $nearest > [lindex $bins $bin]} { incr bin }
    lset histogram $bin [expr {[lindex $histogram $bin] + 1}]
    if {$nearest > $reach} { incr far }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
      set worst_group $nearest_group
    }
  }
  if {!$registers} { error "the block has no registers" }
  say ""
  say "registers by distance to the nearest group centre (Manhattan, um), rule $reach um"
  set low 0
  foreach high [concat $bins inf] count $histogram {
    say [format "  %-10s %6d" "$low-$high" $count]
    set low $high
  }
  say [format "  worst %.2f um: %s, nearest group g%02d" $worst $worst_name $worst_group]
  if {$far} { fault distance [format "%d of %d registers lie more than %s um from a group centre, the worst %.2f um (%s)" \
    $far $registers $reach $worst $worst_name] }

  say ""
  if {[llength $::faults]} {
    foreach item $::faults { say "FAIL $item" }
    say "spares $level: FAIL, [llength $::faults] violations"
  } else {
    say "spares $level: PASS, [dict size $groups] groups, $registers registers within $reach um"
  }
}

if {[catch check message]} {
  puts "FAIL spares: $message"
  exit 2
}
set file [open [need SPARES_REPORT] w]
puts $file [join $lines \n]
close $file
exit [expr {[llength $faults] ? 1 : 0}]
