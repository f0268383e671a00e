source [file join [file dirname [info script]] outline.tcl]
outline::from_database

# sides: streams in, apb, clocks, resets and test inputs west; stream out, irq and scan out east
set west_patterns {s_axis_* apb_* clk pclk rst_n presetn scan_en test_mode scan_in*}
set east_patterns {m_axis_out_* irq scan_out*}
set west {}
set east {}
foreach port [[ord::get_db_block] getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set side ""
  foreach pattern $west_patterns { if {[string match $pattern $name]} { set side west } }
  foreach pattern $east_patterns { if {[string match $pattern $name]} { set side east } }
  if {$side eq ""} { error "port $name has no edge" }
  lappend $side $name
}

# The streams enter level with the centre slot, the shortest way to the broadcast root and the
# adder tree, each bus in bit order.
lassign [outline::slot_box 0 1] x0 middle_bottom x1 middle_top
set middle "$middle_bottom-$middle_top"
proc outline::bus {names pattern} {
  set bits [lsearch -all -inline -glob $names $pattern]
  lsort -command {apply {{a b} { expr {[regsub {.*\[(\d+)\]} $a {\1}] - [regsub {.*\[(\d+)\]} $b {\1}]} }}} $bits
}

# rst_n enters level with the middle of the centre slot, below the keep-out, where its trunk to
# the east strip crosses no blockage
set reset_y [expr {($middle_bottom + $middle_top) / 2}]
place_pin -pin_name rst_n -layer M4 -location [list 0 $reset_y] -force_to_die_boundary

# The streams are spread evenly over the height of the centre slot, one band a stream, each bus
# in bit order with its tvalid, tready and tlast in the middle of its data pins, because these
# reach every register of its skid buffer. Left to the pin placer, the 329 west pins were packed
# into 20 um at the top of the slot, and the detailed router failed at the channel beside them.
proc outline::stream_pins {stream names} {
  set bits [bus $names "${stream}_tdata\\\[*"]
  set half [expr {[llength $bits] / 2}]
  set controls [lmap suffix {tvalid tready tlast} { expr {"${stream}_$suffix"} }]
  concat [lrange $bits 0 [expr {$half - 1}]] $controls [lrange $bits $half end]
}
set west_streams [concat [outline::stream_pins s_axis_wgt $west] [outline::stream_pins s_axis_in $west] \
  [outline::stream_pins s_axis_res $west]]
set east_streams [concat [outline::stream_pins m_axis_out $east] irq]
lassign [outline::core] core_x0 core_y0 core_x1 core_y1
set die_x1 [expr {$core_x1 + $core_x0}]
foreach {names x} [list $west_streams 0 $east_streams $die_x1] {
  set pitch [expr {($middle_top - $middle_bottom) / [llength $names]}]
  set y [expr {$middle_bottom + $pitch / 2}]
  foreach name $names {
    # the pin beside rst_n moves up by half a pitch
    set at [expr {$x == 0 && abs($y - $reset_y) < $pitch / 2 ? $y + $pitch / 2 : $y}]
    place_pin -pin_name $name -layer M4 -location [list $x $at] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}
# The matrix cores abut the north and south edges, so no pin stands within the vertical
# channel's width of either.
set clearance $outline::channel_max
set die_y1 [expr {$core_y1 + $core_y0}]
proc outline::check_clear {name y} {
  upvar clearance clearance die_y1 die_y1
  if {$y < $clearance || $y > $die_y1 - $clearance} {
    error "pins.tcl: $name at y = $y um, within $clearance um of the north or south edge"
  }
}
foreach name [concat $west_streams $east_streams rst_n] {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  outline::check_clear $name [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The other west pins go on M6, above the streams' M4 pins. Each scan input faces the pin of
# its chain's partition (chain 2p enters u_partp at scan_in[0], chain 2p + 1 at scan_in[4]).
# The APB pins, pclk, presetn and chain 16, whose registers are the pclk ones, stand in a band
# that ends at the channel below the centre slot, the way to the APB registers in the slot's
# south-west corner. Within the slot's height their input buffers crowded the west strip
# beside the streams' skid buffers, and a weight input lost 19 ps. A scan input whose
# partition pin is level with the band goes just below it. clk, test_mode and scan_en stand
# at the middle of the slot, beside rst_n, where the clock trunk and the reset and test trees
# start.
# The partitions' slots are taken from the plan, since the floorplan's first pass places the
# pins before the macros.
set targets {}
set master [[ord::get_db] findMaster ire_part]
for {set chain 0} {$chain < 16} {incr chain} {
  lassign [dict get [outline::slots] "u_part[expr {$chain / 2}]"] column row orientation
  set box [[lindex [[$master findMTerm "scan_in\[[expr {4 * ($chain % 2)}]\]"] getMPins] 0] getBBox]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$orientation in {MX R180}} { set pin_y [expr {$outline::part_height - $pin_y}] }
  lassign [outline::slot_origin $column $row] slot_x slot_y
  lappend targets [list "scan_in\[$chain\]" [expr {$slot_y + $pin_y}]]
}
set apb [concat {scan_in[16]} presetn pclk [outline::bus $west {apb_paddr\[*}] apb_psel apb_penable apb_pwrite \
  [outline::bus $west {apb_pwdata\[*}] [outline::bus $west {apb_prdata\[*}] apb_pready apb_pslverr]
set apb_pitch 0.4
set band_high [expr {$middle_bottom - 0.5}]
set band_low [expr {$band_high - $apb_pitch * ([llength $apb] - 1)}]
set below $band_low
set targets [lmap entry [lsort -real -decreasing -index 1 $targets] {
  lassign $entry name y
  if {$y > $band_low - $apb_pitch && $y < $band_high + $apb_pitch} {
    set below [expr {$below - $apb_pitch}]
    set y $below
  }
  list $name $y
}]
set y $band_high
foreach name $apb {
  lappend targets [list $name $y]
  set y [expr {$y - $apb_pitch}]
}
foreach name {clk test_mode scan_en} offset {0 2 4} {
  lappend targets [list $name [expr {$reset_y + $offset}]]
}
set placed [concat $west_streams rst_n [lmap entry $targets { lindex $entry 0 }]]
set left [lmap name $west { expr {$name in $placed ? [continue] : $name} }]
if {[llength $left] || [llength $placed] != [llength $west]} { error "pins.tcl: west pins without a place: $left" }

# M6 supply straps start half a micron inside the edge, so a pin level with one would have to
# leave it downward at once. Pins keep a track clear of the straps' rows, and at least
# 0.32 um apart. The floorplan's first pass has no grid yet; placement's pass has.
set straps {}
foreach net {VDD VSS} {
  set supply [[ord::get_db_block] findNet $net]
  if {$supply eq "NULL"} continue
  foreach wire [$supply getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box xMin] > [ord::microns_to_dbu 2.0]} continue
      lappend straps [list [expr {[ord::dbu_to_microns [$box yMin]] - 0.064}] [expr {[ord::dbu_to_microns [$box yMax]] + 0.064}]]
    }
  }
}
if {![llength $straps]} { puts "pins.tcl: no M6 supply strap yet, so the pins are placed without their clearance" }
set straps [lsort -real -index 0 $straps]
proc outline::clear_of_straps {y} {
  upvar straps straps
  foreach strap $straps {
    lassign $strap low high
    if {$y >= $low && $y <= $high} { set y $high }
  }
  return $y
}
set last -1e9
foreach entry [lsort -real -index 1 $targets] {
  lassign $entry name target
  set y [outline::clear_of_straps [expr {max($target, $last + 0.32)}]]
  outline::check_clear $name $y
  place_pin -pin_name $name -layer M6 -location [list 0 $y] -force_to_die_boundary
  set last $y
}

# scan outputs on the east edge, left to the pin placer within the clearance
set_io_pin_constraint -pin_names [lsearch -all -inline -glob $east scan_out*] \
  -region right:[format %.3f $clearance]-[format %.3f [expr {$die_y1 - $clearance}]]
