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

# A stream's tvalid, tready and tlast stand in the middle of its data pins, because they reach
# every register of its skid buffer.
foreach {stream names} [list s_axis_in $west s_axis_res $west s_axis_wgt $west m_axis_out $east] {
  set bits [outline::bus $names "${stream}_tdata\\\[*"]
  set half [expr {[llength $bits] / 2}]
  set controls [lmap suffix {tvalid tready tlast} { expr {"${stream}_$suffix"} }]
  set_io_pin_constraint -group -order -pin_names [concat [lrange $bits 0 [expr {$half - 1}]] $controls [lrange $bits $half end]]
}
set_io_pin_constraint -pin_names [lsearch -all -inline -glob $west s_axis_*] -region left:$middle
set_io_pin_constraint -pin_names [lsearch -all -inline -not -glob [lsearch -all -inline -not -exact $west rst_n] s_axis_*] -region left:*
set_io_pin_constraint -pin_names [lsearch -all -inline -glob $east {[mi]*}] -region right:$middle
set_io_pin_constraint -pin_names [lsearch -all -inline -glob $east scan_out*] -region right:*

# rst_n enters level with the middle of the centre slot, below the keep-out, where its trunk to
# the east strip crosses no blockage
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {($middle_bottom + $middle_top) / 2}]] -force_to_die_boundary
