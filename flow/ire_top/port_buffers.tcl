# Every port that switches meets exactly one buffer, kept from later changes. A port whose net
# reaches a single buffer keeps it; the others, rst_n ahead of its trunk and the gated scan_out
# among them, get one at the pin. This runs after the last repair, because the stream inputs
# need repair to buffer their port nets: their buffers end up to 50 um from the pins in the
# crowded west strip, and with the port nets kept from repair they missed by 25 to 58 ps.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set core [$block getCoreArea]
set added 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk pclk}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set first [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [string match TIE* [[$first getMaster] getName]]} continue
  if {[llength $iterms] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    set buffer $first
    incr kept
  } else {
    set name [regsub -all {[][]} [$bterm getName] _]
    set inner [odb::dbNet_create $block "${name}_port"]
    # rst_n's first trunk buffer is kept from repair, and odb refuses to move its pin unless freed
    foreach iterm $iterms {
      set load [$iterm getInst]
      set kept_load [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm connect $inner
      $load setDoNotTouch $kept_load
    }
    set buffer [odb::dbInst_create $block $port_buffer "${name}_port_buffer"]
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }

  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
global_connect
puts "port_buffers.tcl: $added port buffers added, $kept kept"
