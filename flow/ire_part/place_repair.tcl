# setup repair before legalization, so the placed timing includes the sizes it needs;
# hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup

# Every port that switches meets exactly one buffer, kept from later repairs.
# Placement's own port buffers are rebuilt by its repairs, and the scan ports
# had no loads when they were put in, so the buffers are made again here.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core_east [[$block getCoreArea] xMax]
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set first [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    $first setDoNotTouch 1
    $net setDoNotTouch 1
    incr kept
    continue
  }

  set name [regsub -all {[][]} [$bterm getName] _]
  set inner [odb::dbNet_create $block "${name}_port"]
  foreach iterm $iterms { $iterm connect $inner }
  set buffer [odb::dbInst_create $block $port_buffer "${name}_port_buffer"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set pin [$bterm getBBox]
  $buffer setLocation [expr {$core_east - [$port_buffer getWidth]}] [$pin yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr added
}
global_connect
puts "place_repair.tcl: $added port buffers added, $kept kept"
