# one field in the lower half of the east edge, south to north in this order,
# each bus from bit 0 up; the pins stand five M4 tracks apart
set bus_order {
  scan_out scan_in test_mode scan_en
  psum_data psum_valid psum_ready part_ready
  clk rst_n part_id
  bcast_valid bcast_kind bcast_data
}
set pin_layer M4
set pin_pitch 0.240

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ports grouped by bus, bits ascending
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> bus bit]} { error "pins.tcl: port $name has no bus name" }
  if {$bus ni $bus_order} { error "pins.tcl: port $name is missing from the pin order" }
  dict lappend ports $bus [list [expr {$bit eq "" ? 0 : $bit}] $name]
}

set names {}
foreach bus $bus_order {
  if {![dict exists $ports $bus]} { error "pins.tcl: the design has no port $bus" }
  foreach entry [lsort -integer -index 0 [dict get $ports $bus]] { lappend names [lindex $entry 1] }
}

# centre the field in the lower half; each pin is moved onto the edge and its
# track on purpose, so the placer's note on that is left out
suppress_message PPL 70
set field [expr {([llength $names] - 1) * $pin_pitch}]
if {$field > $die_height / 2} { error "pins.tcl: [llength $names] pins do not fit the lower half of the east edge" }
set y [expr {($die_height / 2 - $field) / 2}]
foreach name $names {
  place_pin -pin_name $name -layer $pin_layer -location [list $die_east $y] -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}
puts "pins.tcl: [llength $names] pins on $pin_layer, east edge, y [format %.2f [expr {$y - $pin_pitch - $field}]] to [format %.2f [expr {$y - $pin_pitch}]] um"
