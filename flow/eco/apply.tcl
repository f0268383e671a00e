# the planned edits on a copy of the released database; no cell is added, removed or moved
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [net_pins $net]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places $inst [list [$inst getMaster] [$inst getOrigin] [$inst getOrient]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "apply.tcl: no instance $name" }
  return $inst
}

proc find_iterm {name pin} {
  set inst [find_inst $name]
  # a spare keeps dont_touch until the edits take it off
  if {[$inst isDoNotTouch]} { error "apply.tcl: $name is dont_touch, its pin $pin stays as it is" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "apply.tcl: $name has no pin $pin" }
  return $iterm
}

# A dont_touch net (the spares' tie nets are) takes the edit with its dont_touch lifted for
# that edit alone; a dont_touch cell must have lost it by an untouch edit first.
proc on_net {net script} {
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
    dict incr ::held_nets [$net getName]
  }
  uplevel 1 $script
  if {$held} { $net setDoNotTouch 1 }
}
set held_nets [dict create]

set file [open $::env(ECO_EDITS)]
set count 0
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  set fields [split $line \t]
  set args [lrange $fields 1 end]
  switch -- [lindex $fields 0] {
    create_net {
      if {[$block findNet [lindex $args 0]] ne "NULL"} { error "apply.tcl: net [lindex $args 0] exists" }
      odb::dbNet_create $block [lindex $args 0]
    }
    untouch {
      [find_inst [lindex $args 0]] setDoNotTouch 0
    }
    rename {
      lassign $args old new
      if {[$block findInst $new] ne "NULL"} { error "apply.tcl: instance $new exists" }
      [find_inst $old] rename $new
    }
    disconnect {
      set iterm [find_iterm {*}$args]
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "apply.tcl: [join $args /] is not connected" }
      on_net $net { $iterm disconnect }
      if {[$iterm getNet] ne "NULL"} { error "apply.tcl: [join $args /] is still connected" }
    }
    connect {
      lassign $args name pin net_name
      set iterm [find_iterm $name $pin]
      if {[$iterm getNet] ne "NULL"} { error "apply.tcl: $name/$pin is still on [[$iterm getNet] getName]" }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "apply.tcl: no net $net_name" }
      on_net $net { $iterm connect $net }
      if {[$iterm getNet] ne $net} { error "apply.tcl: $name/$pin did not join $net_name" }
    }
    default {
      error "apply.tcl: unknown edit '$line'"
    }
  }
  incr count
}
close $file
puts "apply.tcl: $count edits"
dict for {name edits} $held_nets {
  puts "apply.tcl: dont_touch net $name took $edits edits and keeps dont_touch"
}

# masters, places and orientations as released
dict for {inst place} $places {
  if {[list [$inst getMaster] [$inst getOrigin] [$inst getOrient]] ne $place} {
    error "apply.tcl: [$inst getName] moved or changed its master"
  }
}
if {[llength [$block getInsts]] != [dict size $places]} { error "apply.tcl: the instance count changed" }

# Nets that only gained pins keep their wiring and get a branch. Nets that lost a pin lose
# their wiring and are routed anew, because the wire to the old pin would dangle.
set changed [open $::env(ECO_CHANGED) w]
set added [open $::env(ECO_ADDED) w]
set kinds [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set after [net_pins $net]
  if {![dict exists $pins_before $name]} {
    set kind new
  } else {
    set before [dict get $pins_before $name]
    if {$before eq $after} continue
    set lost 0
    foreach pin $before { if {[lsearch -exact -sorted $after $pin] < 0} { set lost 1 ; break } }
    set kind [expr {$lost ? "reduced" : "extended"}]
  }
  if {$kind eq "extended"} {
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[lsearch -exact [dict get $pins_before $name] $pin] >= 0} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "apply.tcl: $pin has no shape" }
      puts $added "$name [[$iterm getInst] getName] [[$iterm getMTerm] getName] $x $y"
    }
    if {[llength [$net getBTerms]] != [llength [lsearch -all -not -glob [dict get $pins_before $name] */*]]} {
      error "apply.tcl: $name gained a port, which the stage does not route as a branch"
    }
  } else {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  dict incr kinds $kind
  puts $changed "$name $kind [llength $after]"
}
close $changed
close $added
puts "apply.tcl: changed nets [join [lmap {kind number} $kinds {list $number $kind}] {, }]"

# the DEF does not carry dont_touch, so the finish puts it back from this list
set file [open $::env(ECO_DONT_TOUCH) w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { puts $file "inst [$inst getName]" }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { puts $file "net [$net getName]" }
}
close $file

write_db $::env(ECO_PATCHED)
write_def $::env(ECO_PATCHED_DEF)
