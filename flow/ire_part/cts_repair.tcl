set block [ord::get_db_block]

# A net of the free clock reaches the clock port through tree buffers alone.
# The SRAMs must not hang below a clock gate, which closes when its registers
# are idle, not when the SRAM is.
proc free_branch {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [expr {[llength [$net getBTerms]] > 0}] }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

# leaf nets of the free register tree: the nets on the scan flops' clock pins
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves $net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [free_branch $net]} {
    dict set leaves $net [$driver getInst]
  }
}
if {![dict size $leaves]} { error "cts_repair.tcl: the clock tree has no leaf nets" }

# Each SRAM clock pin gets a buffer of its own beside it, on the input net of
# the nearest leaf buffer. Its pin loads 25 fF, which on a leaf net would
# clock it some 90 ps after the registers around it.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set dbu [$block getDefUnits]
set macro_count 0
foreach name $::sram_clock_pins {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  dict for {net buffer} $leaves {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]

  set buffer [odb::dbInst_create $block $sram_buffer "sram_clkbuf_$macro_count"]
  set net [odb::dbNet_create $block "sram_clknet_$macro_count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # just outside the macro's pin edge, level with the pin; legalized below
  set box [$macro getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set bx [expr {[$box xMin] - [$sram_buffer getWidth] - 2 * $dbu}]
  } else {
    set bx [expr {[$box xMax] + 2 * $dbu}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  puts [format "cts_repair.tcl: %s clk buffered from %s, leaf buffer %.1f um away" $name [$parent getName] \
    [expr {$best_distance / double($dbu)}]]
  incr macro_count
}
global_connect
detailed_placement

# port budgets follow the tree: the constraints are read again with the tree
# in place, so the delays count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(PART_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "cts_repair.tcl: %s setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_clock_skew
