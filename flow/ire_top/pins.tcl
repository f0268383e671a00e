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
set_io_pin_constraint -pin_names [lsearch -all -inline -not -glob [lsearch -all -inline -not -exact $west rst_n] s_axis_*] -region left:*
set_io_pin_constraint -pin_names [lsearch -all -inline -glob $east scan_out*] -region right:*
