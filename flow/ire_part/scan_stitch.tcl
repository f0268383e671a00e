set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set no_tail [expr {[info exists ::env(SCAN_NO_TAIL)] ? $::env(SCAN_NO_TAIL) : {}}]

# the net behind an input port, past the buffer that placement put on it
proc input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# the net that drives an output port, before the buffer that placement put on it
proc output_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc flop_output {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $pin connect $net
  }
  return [$pin getNet]
}

# placed scan flops; a negative-edge one would need a lockup or its own chain
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} { error "scan_stitch.tcl: [$inst getName] is a negative-edge scan flop" }
  if {![string match SDFH* $master]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $flops] < $chain_count} { error "scan_stitch.tcl: [llength $flops] scan flops for $chain_count chains" }

# chain i takes the i-th band of flops from the south; it runs west through the
# band's lower half and back east through its upper half, so both ends lie near the pins
set flops [lsort -integer -index 2 $flops]
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  set first [expr {$i * [llength $flops] / $chain_count}]
  set last [expr {($i + 1) * [llength $flops] / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set chain [concat \
    [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
    [lsort -integer -index 1 [lrange $band $half end]]]
  set chain [lmap entry $chain { lindex $entry 0 }]

  # no chain ends on a synchronizer's first stage: the nearest flop that may end it moves last
  for {set k [expr {[llength $chain] - 1}]} {$k >= 0} {incr k -1} {
    set name [[lindex $chain $k] getName]
    if {![llength [lmap pattern $no_tail { if {[string match $pattern $name]} { set pattern } else continue }]]} break
  }
  if {$k < 0} { error "scan_stitch.tcl: chain $i holds only synchronizer first stages" }
  set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
  lappend chains $chain
}

# scan_out is held low outside test mode by an AND with test_mode, which is
# static in every mode, so no timing path runs from scan_en to scan_out
set test_port [$block findBTerm test_mode]
set test_net [$test_port getNet]
if {$test_net eq "NULL"} {
  set test_net [odb::dbNet_create $block test_mode]
  $test_port connect $test_net
}
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set sizes {}
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [lindex $chains $i]
  lappend sizes [llength $chain]

  set previous [input_net "scan_in\[$i\]"]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [flop_output $inst]
    puts $record "$i $position [$inst getName]"
    incr position
  }

  # the AND with test_mode replaces the tie cell
  set out [output_net "scan_out\[$i\]"]
  set tie [$out getFirstOutput]
  if {$tie ne "NULL"} {
    set tie_inst [$tie getInst]
    if {![string match TIELO* [[$tie_inst getMaster] getName]]} { error "scan_stitch.tcl: scan_out\[$i\] is driven by [$tie_inst getName]" }
    odb::dbInst_destroy $tie_inst
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$i"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_net
  [$gate findITerm Y] connect $out
  set tail [[lindex $chain end] getBBox]
  $gate setLocation [$tail xMin] [$tail yMin]
  $gate setPlacementStatus PLACED
}
close $record

set longest [tcl::mathfunc::max {*}$sizes]
set shortest [tcl::mathfunc::min {*}$sizes]
puts "scan_stitch.tcl: [llength $flops] scan flops in $chain_count chains of $shortest to $longest"
if {$longest > 1.1 * $shortest} { error "scan_stitch.tcl: chains differ by more than 10 %" }
global_connect
