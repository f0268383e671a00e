set check_counts [dict create passed 0 failed 0 waiting 0]

# results
proc pass {name figure} {
  dict incr ::check_counts passed
  puts "PASS $name $figure"
}

proc fail {name figure expected} {
  dict incr ::check_counts failed
  puts "FAIL $name $figure $expected"
}

proc judge {name ok figure expected} {
  if {$ok} { pass $name $figure } else { fail $name $figure $expected }
}

proc not_yet {name figure expected} {
  dict incr ::check_counts waiting
  puts "NOT-YET $name $figure $expected"
}

proc detail {name items {limit 8}} {
  foreach entry [lrange $items 0 [expr {$limit - 1}]] { puts "  $name: $entry" }
  if {[llength $items] > $limit} { puts "  $name: [expr {[llength $items] - $limit}] more" }
}

# A measurement that stops on an error, or ends without a verdict, fails its item.
proc item {name expected body} {
  set before [tcl::mathop::+ {*}[dict values $::check_counts]]
  if {[catch {uplevel 1 $body} message] == 1} {
    fail $name unmeasured $expected
    detail $name [list $message]
  } elseif {[tcl::mathop::+ {*}[dict values $::check_counts]] == $before} {
    fail $name unmeasured $expected
  }
}

proc finish {level} {
  dict with ::check_counts {
    puts "$level: $passed passed, $failed failed, $waiting not yet"
    exit [expr {$failed > 0 ? 1 : 0}]
  }
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# inputs
proc read_layout {} {
  set odb [setting FLOORPLAN_ODB]
  if {$odb ne ""} {
    read_db $odb
  } else {
    set def [setting FLOORPLAN_DEF]
    if {$def eq ""} { error "neither FLOORPLAN_DEF nor FLOORPLAN_ODB is given" }
    set lefs [setting FLOORPLAN_LEFS]
    if {![llength $lefs]} { error "FLOORPLAN_LEFS is empty" }
    foreach lef $lefs {
      if {![file readable $lef]} { error "cannot read $lef" }
      read_lef $lef
    }
    if {![file readable $def]} { error "cannot read $def" }
    read_def $def
  }
  if {[ord::get_db_block] eq "NULL"} { error "the layout holds no block" }
}

proc um {value} { ord::dbu_to_microns $value }

proc fmt {value} { format %.3f $value }

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc box_text {box} { join [lmap value $box { fmt $value }] , }

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} { error "no layer $name in the technology" }
  $layer getRoutingLevel
}

# make settings: the last plain assignment counts, ?= only where nothing came before
proc make_settings {path} {
  if {![file readable $path]} { error "cannot read $path" }
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {\\\n} $text " " text
  set settings [dict create]
  set depth 0
  foreach line [split $text \n] {
    regsub {(^|[^\\])#.*$} $line {\1} line
    set line [string trim $line]
    if {[regexp {^(ifeq|ifneq|ifdef|ifndef)\M} $line]} { incr depth; continue }
    if {[regexp {^endif\M} $line]} { incr depth -1; continue }
    if {![regexp {^(?:(?:export|override)\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|::=|:=|\+=|=)\s*(.*)$} $line -> name operator value]} continue
    set conditional [expr {$depth > 0}]
    if {[dict exists $settings $name]} {
      lassign [dict get $settings $name] old_value old_conditional
      set conditional [expr {$conditional || $old_conditional}]
      switch -- $operator {
        ?= { set value $old_value }
        += { set value [string trim "$old_value $value"] }
      }
    }
    dict set settings $name [list $value $conditional]
  }
  return $settings
}

# make references that the check can resolve: the file's own plain settings and the kit's folders
proc make_expand {settings value config} {
  set config_folder [file dirname [file normalize $config]]
  set pattern {\$\(abspath \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)\)}
  regsub -all $pattern $value $config_folder value
  for {set pass 0} {$pass < 8 && [regexp {\$[({]([A-Za-z_][A-Za-z0-9_]*)[)}]} $value -> name]} {incr pass} {
    if {[dict exists $settings $name] && ![lindex [dict get $settings $name] 1]} {
      set replacement [lindex [dict get $settings $name] 0]
    } elseif {$name eq "PLATFORM_DIR" && [info exists ::env(FLOW_HOME)]} {
      set replacement $::env(FLOW_HOME)/platforms/asap7
    } elseif {[info exists ::env($name)]} {
      set replacement $::env($name)
    } else {
      error "cannot resolve \$($name) in $value"
    }
    set value [string map [list "\$($name)" $replacement "\${$name}" $replacement] $value]
    # a setting such as FLOW_DIR brings the config file's own folder in with it
    regsub -all $pattern $value $config_folder value
  }
  if {[string first "\$" $value] >= 0} { error "cannot resolve $value" }
  return $value
}

# The routing layers that the flow gives signals and clocks, from MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER and a FASTROUTE_TCL of the design's own. Any other setting that names routing layers is
# reported as unparsed, because it could move them.
proc routing_layers {config} {
  set settings [make_settings $config]
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![dict exists $settings $name]} { error "$name is not set in $config" }
    lassign [dict get $settings $name] value conditional
    if {$conditional} { error "$name is set under a make conditional" }
    if {![regexp {^M\d+$} $value]} { error "$name is '$value', not a layer name" }
    set layers($name) $value
  }
  set low $layers(MIN_ROUTING_LAYER)
  set high $layers(MAX_ROUTING_LAYER)
  if {[dict exists $settings MIN_CLK_ROUTING_LAYER]} {
    lassign [dict get $settings MIN_CLK_ROUTING_LAYER] clock_low conditional
    if {$conditional || ![regexp {^M\d+$} $clock_low]} { error "unparsed MIN_CLK_ROUTING_LAYER '$clock_low'" }
    if {[layer_level $clock_low] < [layer_level $low]} { set low $clock_low }
  }

  dict for {name entry} $settings {
    if {$name in {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER FASTROUTE_TCL}} continue
    if {[regexp -nocase {routing_layer} "$name [lindex $entry 0]"]} {
      error "$name may set routing layers, and the check does not read it"
    }
  }

  if {[dict exists $settings FASTROUTE_TCL]} {
    lassign [dict get $settings FASTROUTE_TCL] script conditional
    if {$conditional} { error "FASTROUTE_TCL is set under a make conditional" }
    set script [make_expand $settings $script $config]
    if {![file readable $script]} { error "cannot read FASTROUTE_TCL $script" }
    set file [open $script]
    set text [read $file]
    close $file
    set found 0
    foreach line [split $text \n] {
      if {![regexp {^\s*set_routing_layers\M(.*)$} $line -> arguments]} continue
      foreach {-> kind range} [regexp -all -inline -- {-(signal|clock)\s+(\S+)} $arguments] {
        set range [string map [list {$::env(MIN_ROUTING_LAYER)} $low {$::env(MAX_ROUTING_LAYER)} $high \
                                    {$::env(MIN_CLK_ROUTING_LAYER)} $low] $range]
        if {![regexp {^(M\d+)-(M\d+)$} $range -> script_low script_high]} { error "unparsed set_routing_layers -$kind in $script: $line" }
        if {[layer_level $script_low] < [layer_level $low]} { set low $script_low }
        if {[layer_level $script_high] > [layer_level $high]} { set high $script_high }
        if {$kind eq "signal"} { set found 1 }
      }
    }
    if {!$found} { error "$script sets no signal layers" }
  }
  list $low $high
}

# flush and abutment: snapping to sites and rows leaves gaps below one row height
proc touching {gap} { expr {$gap >= -1e-6 && $gap <= 0.270 + 1e-6} }

# the edge of an instance that its signal pins lie on, or "mixed"
proc pin_edge {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
    set distances [dict create west [expr {$px0 - $x0}] east [expr {$x1 - $px1}] south [expr {$py0 - $y0}] north [expr {$y1 - $py1}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    if {[dict get $distances $nearest] > 0.5} { return mixed }
    if {$nearest ni $edges} { lappend edges $nearest }
  }
  if {[llength $edges] != 1} { return mixed }
  return [lindex $edges 0]
}

# Every row segment that can hold a cell must hold a tap. Macros and hard placement
# blockages cut the rows; a piece narrower than the smallest logic cell is skipped.
proc untapped_segments {block} {
  set narrowest {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] ne "CORE"} continue
      if {$narrowest eq "" || [$master getWidth] < $narrowest} { set narrowest [$master getWidth] }
    }
  }
  if {$narrowest eq ""} { error "no logic cells in the libraries" }

  set blockers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { lappend blockers [$inst getBBox] }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend blockers [$blockage getBBox] }
  }

  set taps [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }

  set segments 0
  set untapped {}
  foreach row [$block getRows] {
    set span [$row getBBox]
    set pieces [list [list [$span xMin] [$span xMax]]]
    foreach blocker $blockers {
      if {[$blocker yMax] <= [$span yMin] || [$blocker yMin] >= [$span yMax]} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece low high
        if {[$blocker xMax] <= $low || [$blocker xMin] >= $high} { lappend cut $piece; continue }
        if {[$blocker xMin] > $low} { lappend cut [list $low [$blocker xMin]] }
        if {[$blocker xMax] < $high} { lappend cut [list [$blocker xMax] $high] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece low high
      if {$high - $low < $narrowest} continue
      incr segments
      set found 0
      if {[dict exists $taps [$span yMin]]} {
        foreach tap [dict get $taps [$span yMin]] {
          if {[lindex $tap 0] >= $low && [lindex $tap 1] <= $high} { set found 1; break }
        }
      }
      if {!$found} {
        lappend untapped "[$row getName] x [fmt [um $low]] to [fmt [um $high]] y [fmt [um [$span yMin]]]"
      }
    }
  }
  list $segments $untapped
}

proc check_row_taps {block} {
  item row_taps 0_untapped {
    lassign [untapped_segments $block] segments untapped
    if {$segments == 0} { error "no row segment can hold a cell" }
    judge row_taps [expr {![llength $untapped]}] "[llength $untapped]/$segments" 0_untapped
    detail row_taps $untapped
  }
}

proc check_routing_layers {low_limit high_limit} {
  item routing_layers $low_limit-$high_limit {
    set config [setting FLOORPLAN_CONFIG]
    if {$config eq ""} { error "FLOORPLAN_CONFIG is not given" }
    lassign [routing_layers $config] low high
    set ok [expr {[layer_level $low] >= [layer_level $low_limit] && [layer_level $high] <= [layer_level $high_limit]
                  && [layer_level $low] <= [layer_level $high]}]
    set block [ord::get_db_block]
    if {[setting FLOORPLAN_ODB] ne "" && [$block getMaxRoutingLayer] > 0} {
      set stored_high [$block getMaxRoutingLayer]
      if {$stored_high > [layer_level $high_limit]} {
        set ok 0
        detail routing_layers [list "the database routes signals up to level $stored_high"]
      }
    }
    judge routing_layers $ok $low-$high $low_limit-$high_limit
  }
}

# the part of a box that a set of boxes leaves uncovered, as a list of pieces
proc uncovered {region boxes} {
  lassign $region x0 y0 x1 y1
  set xs [list $x0 $x1]
  set ys [list $y0 $y1]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    foreach x [list $bx0 $bx1] { if {$x > $x0 && $x < $x1} { lappend xs $x } }
    foreach y [list $by0 $by1] { if {$y > $y0 && $y < $y1} { lappend ys $y } }
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set open {}
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      set covered 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$cx > $bx0 && $cx < $bx1 && $cy > $by0 && $cy < $by1} { set covered 1; break }
      }
      if {!$covered} {
        lappend open [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
      }
    }
  }
  return $open
}
