source [file join [file dirname [info script]] outline.tcl]
outline::from_database

# partitions in their slots, pins on track
dict for {name slot} [outline::slots] {
  lassign $slot column row orientation
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no partition instance $name" }
  place_macro -macro_name $name -location [outline::slot_origin $column $row] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# a partition that the pin snapping moved by more than a track would break the channel widths
dict for {name slot} [outline::slots] {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set placed [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  foreach value $placed planned [outline::slot_box {*}[lrange $slot 0 1]] {
    if {abs($value - $planned) > 0.1} { error "$name lies at $placed, planned at [outline::slot_box {*}[lrange $slot 0 1]]" }
  }
  puts "$name [lindex $slot 2] at $placed"
}
