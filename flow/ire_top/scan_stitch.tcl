source [file join [file dirname [info script]] outline.tcl]
outline::from_database

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set part_chains_file $::env(SCAN_PART_CHAINS)
set no_tail [expr {[info exists ::env(SCAN_NO_TAIL)] ? $::env(SCAN_NO_TAIL) : {}}]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
namespace eval scan {}

# the port's net, past the buffer that placement may have put on an input
proc scan::input_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# the net that drives an output port, before the buffer that placement may have put on it
proc scan::output_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# the clock port behind a clock pin, through buffers and inverters
proc scan::clock_port {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # a clock gate belongs to the clock on its own clock pin
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan::flop_output {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  $pin getNet
}

proc scan::center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# visiting order by nearest neighbour from a start point
proc scan::walk {start entries} {
  lassign $start x y
  set order {}
  while {[llength $entries]} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    set entries [lreplace $entries $best $best]
    lappend order [lindex $entry 0]
    set x [lindex $entry 1]
    set y [lindex $entry 2]
  }
  return $order
}

# placed scan flops by clock
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} { error "scan_stitch.tcl: [$inst getName] is a negative-edge scan flop" }
  if {![string match SDFH* $master]} continue
  set clock [scan::clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} { error "scan_stitch.tcl: [$inst getName] is clocked by '$clock'" }
  dict lappend flops $clock [list $inst {*}[scan::center [$inst getBBox]]]
}
set clock_net [[$block findBTerm clk] getNet]

# Chains 2p and 2p+1 run through partition p's chains 0 to 3 and 4 to 7, and then through the
# top's clk flops of one sector around the centre slot. Sectors follow the partitions' pin
# fields, so each chain's own flops lie on the side of its partition.
lassign [outline::slot_box 1 1] x0 y0 x1 y1
set middle_x [expr {($x0 + $x1) / 2 * $dbu}]
set middle_y [expr {($y0 + $y1) / 2 * $dbu}]
proc scan::angle {x y} {
  upvar middle_x middle_x middle_y middle_y
  set angle [expr {atan2($y - $middle_y, $x - $middle_x)}]
  expr {$angle < 0 ? $angle + 2 * acos(-1) : $angle}
}

set anchors {}
dict for {name slot} [outline::slots] {
  set part [$block findInst $name]
  set xs {}
  set ys {}
  foreach iterm [$part getITerms] {
    if {![string match scan_* [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getName] eq "scan_en"} continue
    lassign [scan::center [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend anchors [list $name $x $y [scan::angle $x $y]]
}
set anchors [lsort -real -index 3 $anchors]

# the sectors start halfway between the last partition and the first in angle
set first [lindex $anchors 0 3]
set last [lindex $anchors end 3]
set start [expr {($first + $last + 2 * acos(-1)) / 2}]
set core_flops {}
foreach entry [dict get $flops clk] {
  set angle [expr {[scan::angle [lindex $entry 1] [lindex $entry 2]] - $start}]
  if {$angle < 0} { set angle [expr {$angle + 2 * acos(-1)}] }
  lappend core_flops [list {*}$entry $angle]
}
set core_flops [lsort -real -index 3 $core_flops]
set core_chains [expr {2 * [llength $anchors]}]
set sectors {}
set sector 0
foreach anchor $anchors {
  regexp {(\d+)$} [lindex $anchor 0] -> part
  foreach half {0 1} {
    set begin [expr {$sector * [llength $core_flops] / $core_chains}]
    set end [expr {($sector + 1) * [llength $core_flops] / $core_chains}]
    dict set sectors [expr {2 * $part + $half}] [list $anchor [lrange $core_flops $begin [expr {$end - 1}]]]
    incr sector
  }
}
set position $end
if {$position != [llength $core_flops]} { error "scan_stitch.tcl: sectors hold $position of [llength $core_flops] flops" }

# the partition's chain list, for the top's list
set part_chains [dict create]
set file [open $part_chains_file]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)$} $line -> chain position name]} { error "scan_stitch.tcl: $part_chains_file: unread line '$line'" }
  dict lappend part_chains $chain $name
}
close $file
if {[dict size $part_chains] != 8} { error "scan_stitch.tcl: $part_chains_file lists [dict size $part_chains] chains, not 8" }

# the partitions' scan inputs leave their tie cell
set ties {}
foreach anchor $anchors {
  set part [$block findInst [lindex $anchor 0]]
  for {set k 0} {$k < 8} {incr k} {
    set pin [$part findITerm "scan_in\[$k\]"]
    set net [$pin getNet]
    if {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} { lappend ties [$driver getInst] }
      $pin disconnect
    }
  }
}
foreach tie [lsort -unique $ties] {
  if {![string match TIE* [[$tie getMaster] getName]]} { error "scan_stitch.tcl: a partition's scan_in is driven by [$tie getName]" }
  set net [[$tie findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# a lockup latch in the channel beside the partition's pin
set latch_count 0
proc scan::lockup {part pin data} {
  upvar block block latch_master latch_master clock_net clock_net latch_count latch_count dbu dbu
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$latch_count"]
  set net [odb::dbNet_create $block "scan_lockup_net_$latch_count"]
  incr latch_count
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $net
  lassign [scan::center [$pin getBBox]] x y
  set box [$part getBBox]
  if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
    set x [expr {[$box xMax] + 2 * $dbu}]
  } else {
    set x [expr {[$box xMin] - 2 * $dbu - [$latch_master getWidth]}]
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $net
}

# scan_out is held low outside shift: an AND with scan_en takes the tie cell's place
set scan_enable [[$block findBTerm scan_en] getNet]
proc scan::finish {chain previous tail} {
  upvar block block gate_master gate_master scan_enable scan_enable
  set out [scan::output_net "scan_out\[$chain\]"]
  set tie [$out getFirstOutput]
  if {$tie ne "NULL"} {
    set tie_inst [$tie getInst]
    if {![string match TIELO* [[$tie_inst getMaster] getName]]} { error "scan_stitch.tcl: scan_out\[$chain\] is driven by [$tie_inst getName]" }
    odb::dbInst_destroy $tie_inst
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $out
  set box [$tail getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
}

proc scan::movable_tail {chain} {
  upvar no_tail no_tail
  for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
    set name [[lindex $chain $k] getName]
    if {![llength [lmap pattern $no_tail { if {[string match $pattern $name]} { set pattern } else continue }]]} break
  }
  if {$k < 0} { error "scan_stitch.tcl: a chain holds only synchronizer first stages" }
  concat [lreplace $chain $k $k] [list [lindex $chain $k]]
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $record "# chain position register; a partition's registers are named u_partN/NAME and a lockup"
puts $record "# latch stands at each change of level, written as a comment in its place"
set sizes {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lassign [dict get $sectors $chain] anchor entries
  lassign $anchor part_name anchor_x anchor_y
  set part [$block findInst $part_name]
  set first_part_chain [expr {4 * ($chain % 2)}]
  set previous [scan::input_net "scan_in\[$chain\]"]
  set position 0
  set latches 0
  puts $record "# chain $chain: scan_in\[$chain\], $part_name chains $first_part_chain to [expr {$first_part_chain + 3}], [llength $entries] top registers, scan_out\[$chain\]"

  for {set k $first_part_chain} {$k < $first_part_chain + 4} {incr k} {
    if {$k > $first_part_chain} {
      set previous [scan::lockup $part [$part findITerm "scan_out\[[expr {$k - 1}]\]"] $previous]
      puts $record "# lockup scan_lockup_[expr {$latch_count - 1}]"
      incr latches
    }
    [$part findITerm "scan_in\[$k\]"] connect $previous
    foreach name [dict get $part_chains $k] {
      puts $record "$chain $position $part_name/$name"
      incr position
    }
    set pin [$part findITerm "scan_out\[$k\]"]
    if {[$pin getNet] eq "NULL"} { $pin connect [odb::dbNet_create $block "${part_name}_scan_out_$k"] }
    set previous [$pin getNet]
  }
  set previous [scan::lockup $part [$part findITerm "scan_out\[[expr {$first_part_chain + 3}]\]"] $previous]
  puts $record "# lockup scan_lockup_[expr {$latch_count - 1}]"
  incr latches

  set order [scan::movable_tail [scan::walk [list $anchor_x $anchor_y] $entries]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [scan::flop_output $inst]
    puts $record "$chain $position [$inst getName]"
    incr position
  }
  scan::finish $chain $previous [lindex $order end]
  lappend sizes $position
  puts "scan_stitch.tcl: chain $chain through $part_name, $position registers, $latches lockup latches, [llength $order] of the top's"
}

# chain 16 takes the pclk flops from its scan_in pin onward
set chain $core_chains
set port [$block findBTerm "scan_in\[$chain\]"]
set order [scan::movable_tail [scan::walk [scan::center [$port getBBox]] [dict get $flops pclk]]]
puts $record "# chain $chain: scan_in\[$chain\], [llength $order] pclk registers, scan_out\[$chain\]"
set previous [scan::input_net "scan_in\[$chain\]"]
set position 0
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [scan::flop_output $inst]
  puts $record "$chain $position [$inst getName]"
  incr position
}
scan::finish $chain $previous [lindex $order end]
close $record
puts "scan_stitch.tcl: chain $chain, [llength $order] pclk registers"

set longest [tcl::mathfunc::max {*}$sizes]
set shortest [tcl::mathfunc::min {*}$sizes]
puts "scan_stitch.tcl: $core_chains clk chains of $shortest to $longest registers with $latch_count lockup latches, chain list in $::env(RESULTS_DIR)/scan_chains.txt"
if {$longest > 1.02 * $shortest} { error "scan_stitch.tcl: clk chains differ by more than 2 %" }
global_connect
