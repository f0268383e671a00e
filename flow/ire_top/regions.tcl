source [file join [file dirname [info script]] outline.tcl]
outline::from_database

set block [ord::get_db_block]

proc outline::is_register {inst} {
  expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}
}

proc outline::is_logic {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && ![$master isSequential]}
}

# registers that a net reaches forward through at most a few gates
proc outline::registers_after {net levels} {
  set found {}
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$levels > 0 && [is_logic $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend found {*}[registers_after [$out getNet] [expr {$levels - 1}]] }
      }
    }
  }
  lsort -unique $found
}

# registers that drive a net backward through at most a few gates
proc outline::registers_before {net levels} {
  set found {}
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {$levels > 0 && [is_logic $inst]} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal]} { lappend found {*}[registers_before [$in getNet] [expr {$levels - 1}]] }
      }
    }
  }
  lsort -unique $found
}

proc outline::region {block name box members} {
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    if {[$inst getGroup] ne "NULL"} { error "[$inst getName] would join $name and [[$inst getGroup] getName]" }
    $group addInst $inst
  }
  set registers 0
  foreach inst $members { if {[outline::is_register $inst]} { incr registers } }
  puts "region $name: $registers registers and [expr {[llength $members] - $registers}] gates in $box"
}

# Leaf registers drive a partition's inputs and capture registers take its outputs, through at
# most a buffer. Both sit in the channel beside the partition's pin field, which lies wherever
# the partition's pins are after mirroring.
set halo $outline::halo
dict for {name slot} [outline::slots] {
  set part [$block findInst $name]
  set members {}
  set pins_low 1e9
  set pins_high -1e9
  set pins_x 0
  foreach iterm [$part getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lappend members {*}[outline::registers_before $net 1]
    } else {
      lappend members {*}[outline::registers_after $net 1]
    }
    set box [$iterm getBBox]
    set pins_low [expr {min($pins_low, [$box yMin])}]
    set pins_high [expr {max($pins_high, [$box yMax])}]
    set pins_x [$box xCenter]
  }
  set members [lsort -unique $members]
  if {![llength $members]} { error "no leaf or capture registers found for $name" }

  set part_box [$part getBBox]
  set field_low [expr {max([ord::dbu_to_microns $pins_low] - 5.0, [ord::dbu_to_microns [$part_box yMin]])}]
  set field_high [expr {min([ord::dbu_to_microns $pins_high] + 5.0, [ord::dbu_to_microns [$part_box yMax]])}]
  set west_edge [ord::dbu_to_microns [$part_box xMin]]
  set east_edge [ord::dbu_to_microns [$part_box xMax]]
  lassign [lrange $slot 0 1] column row
  # partitions that face each other across a channel take half of it each
  if {abs($pins_x - [$part_box xMax]) < abs($pins_x - [$part_box xMin])} {
    set width [expr {$column == 0 && $row == 1 ? $outline::channel_max : $outline::channel_x - 2 * $halo}]
    if {$column == 1 && $row != 1} { set width [expr {$width / 2}] }
    set box [list [expr {$east_edge + $halo}] $field_low [expr {$east_edge + $halo + $width}] $field_high]
  } else {
    set width [expr {$column == 2 && $row == 1 ? $outline::channel_max : $outline::channel_x - 2 * $halo}]
    if {$column == 2 && $row != 1} { set width [expr {$width / 2}] }
    set box [list [expr {$west_edge - $halo - $width}] $field_low [expr {$west_edge - $halo}] $field_high]
  }
  outline::region $block ${name}_channel [lmap value $box { format %.3f $value }] $members
}

# Stream port registers sit in the edge strips beside their pins, because the budgets leave less
# than half a cycle inside. The strips stop level with the centre slot, where the stream pins are,
# so that a skid buffer's registers stay within reach of its tvalid and tready.
lassign [outline::core] core_x0 core_y0 core_x1 core_y1
lassign [outline::slot_box 1 1] centre_x0 centre_y0 centre_x1 centre_y1
set strips [dict create west {} east {}]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![string match s_axis_* $name] && ![string match m_axis_* $name] && $name ne "irq"} continue
  set side [expr {[string match m_axis_* $name] || $name eq "irq" ? "east" : "west"}]
  if {[$port getIoType] eq "INPUT"} {
    dict lappend strips $side {*}[outline::registers_after [$port getNet] 2]
  } else {
    dict lappend strips $side {*}[outline::registers_before [$port getNet] 2]
  }
}
# The gates that feed an output port register's data input, two levels back, join it in the
# strip. Left free, the placer put the output FIFO's 128 data multiplexers in the channel south
# of u_part5, halfway between the FIFO's entries in the centre slot and its port register in the
# east strip, and m_axis_out_tready's load enable then ran some 400 um out and back through that
# channel: the routed top missed setup by 3.8 ps there (run record "Top output FIFO: its
# multiplexers in the east strip"). The entries
# launch at the clock edge and can take the long wire; the enable, half a period late, cannot.
proc outline::logic_before {inst levels} {
  set found {}
  if {$levels == 0} { return $found }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[is_register $inst] && [[$iterm getMTerm] getName] ne "D"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set gate [$driver getInst]
      if {![is_logic $gate] || [$gate getGroup] ne "NULL"} continue
      if {[llength [$net getITerms]] > 2} continue
      lappend found $gate {*}[logic_before $gate [expr {$levels - 1}]]
    }
  }
  lsort -unique $found
}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {(![string match s_axis_* $name] && ![string match m_axis_* $name] && $name ne "irq") || [$port getIoType] ne "OUTPUT"} continue
  set side [expr {[string match m_axis_* $name] || $name eq "irq" ? "east" : "west"}]
  foreach register [outline::registers_before [$port getNet] 1] {
    dict lappend strips $side {*}[outline::logic_before $register 2]
  }
}

set strip_width [expr {$outline::channel_x - $halo - $core_x0}]
outline::region $block west_strip [list $core_x0 $centre_y0 [format %.3f [expr {$core_x0 + $strip_width}]] $centre_y1] \
  [lsort -unique [dict get $strips west]]
outline::region $block east_strip [list [format %.3f [expr {$core_x1 - $strip_width}]] $centre_y0 $core_x1 $centre_y1] \
  [lsort -unique [dict get $strips east]]

# The rest of the top's registers, the APB side among them, stay in the centre slot. Without a
# region the placer spreads them along the channels, up to 250 um from their loads.
set inset [expr {2 * $halo}]
set centre {}
foreach inst [$block getInsts] {
  if {[outline::is_register $inst] && [$inst getGroup] eq "NULL"} { lappend centre $inst }
}
outline::region $block centre [lmap value [list [expr {$centre_x0 + $inset}] [expr {$centre_y0 + $inset}] \
  [expr {$centre_x1 - $inset}] [expr {$centre_y1 - $inset}]] { format %.3f $value }] $centre
