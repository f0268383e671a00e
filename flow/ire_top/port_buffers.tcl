# Every port that switches meets exactly one buffer, kept from later changes. A port whose net
# reaches a single buffer keeps it; the others, rst_n ahead of its trunk and the gated scan_out
# among them, get one at the pin. This runs after the last repair, because the stream inputs
# need repair to buffer their port nets: their buffers end up to 50 um from the pins in the
# crowded west strip, and with the port nets kept from repair they missed by 25 to 58 ps.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set core [$block getCoreArea]
set repeated 0

# An output's buffer sits at its pin, and no repair runs after it. A scan_out gate stands
# beside its chain's end, which can lie at the far edge: two such nets ran 550 um from a gate
# in the west strip to a buffer in the east one, and their slew read 0.59 ns against 0.32.
# An output net longer than port_buffers::span (Manhattan, driver to buffer) gets repeaters
# at equal steps along the path that runs level from the driver and then up or down to the
# buffer. A repeater that would fall on a partition or its halo moves to the nearest point
# of the channel or strip beside it; the legalizer then puts it on a site.
namespace eval port_buffers {
  variable span 120.0
  variable keep 2.0
}
proc port_buffers::outside_partitions {x y} {
  variable keep
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $v }] x0 y0 x1 y1
    if {$x <= $x0 - $keep || $x >= $x1 + $keep || $y <= $y0 - $keep || $y >= $y1 + $keep} continue
    set moves [list [list [expr {$x0 - $keep - $x}] 0] [list [expr {$x1 + $keep - $x}] 0] \
      [list 0 [expr {$y0 - $keep - $y}]] [list 0 [expr {$y1 + $keep - $y}]]]
    set best [lindex [lsort -real -index 0 [lmap m $moves { list [expr {abs([lindex $m 0]) + abs([lindex $m 1])}] {*}$m }]] 0]
    set x [expr {$x + [lindex $best 1]}]
    set y [expr {$y + [lindex $best 2]}]
  }
  return [list $x $y]
}
proc port_buffers::repeat {master net name x_end y_end} {
  variable span
  set repeated 0
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { error "port_buffers.tcl: $name has no driver" }
  set box [[$driver getInst] getBBox]
  set xd [ord::dbu_to_microns [$box xCenter]]
  set yd [ord::dbu_to_microns [$box yCenter]]
  set xe [ord::dbu_to_microns $x_end]
  set ye [ord::dbu_to_microns $y_end]
  set dx [expr {$xe - $xd}]
  set dy [expr {$ye - $yd}]
  set length [expr {abs($dx) + abs($dy)}]
  set steps [expr {int(ceil($length / $span))}]
  if {$steps < 2} { return 0 }
  # from the buffer back to the driver, so that each repeater drives the part nearer the pin
  set load_net $net
  for {set k [expr {$steps - 1}]} {$k >= 1} {incr k -1} {
    set d [expr {$length * $k / $steps}]
    if {$d <= abs($dx)} {
      set x [expr {$xd + ($dx < 0 ? -$d : $d)}]
      set y $yd
    } else {
      set x $xe
      set y [expr {$yd + ($dy < 0 ? -1 : 1) * ($d - abs($dx))}]
    }
    lassign [outside_partitions $x $y] x y
    set repeater [odb::dbInst_create $block $master "${name}_repeater_$k"]
    set upstream [odb::dbNet_create $block "${name}_repeat_$k"]
    # the driver moves to a new net, which the repeater takes to the old one
    [$repeater findITerm Y] connect $load_net
    [$repeater findITerm A] connect $upstream
    $driver connect $upstream
    $repeater setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $repeater setPlacementStatus PLACED
    $repeater setDoNotTouch 1
    $load_net setDoNotTouch 1
    set load_net $upstream
    incr repeated
    puts [format "port_buffers.tcl: %s repeater %d at (%.1f, %.1f) um, %.0f um of %.0f from the driver" $name $k $x $y $d $length]
  }
  $load_net setDoNotTouch 1
  return $repeated
}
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
    if {[$bterm getIoType] eq "OUTPUT"} { incr repeated [port_buffers::repeat $port_buffer $inner $name $x $y] }
  }

  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
}
global_connect
puts "port_buffers.tcl: $added port buffers added, $kept kept, $repeated repeaters on long output nets"
