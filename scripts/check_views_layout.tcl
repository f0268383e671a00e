# the layout tool's reading of a view: the abstract among the kit's LEF, or the database alone
set out [open $::env(VIEWS_OUT) w]
set top $::env(VIEWS_TOP)
if {[info exists ::env(VIEWS_ODB)]} {
  read_db $::env(VIEWS_ODB)
  set block [[[ord::get_db] getChip] getBlock]
  puts $out "name [$block getName]"
  set die [$block getDieArea]
  set unit [$block getDbUnitsPerMicron]
  puts $out "size [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}]"
  foreach term [$block getBTerms] {
    puts $out "pin [$term getName] [$term getSigType] [$term getIoType]"
  }
} else {
  foreach path $::env(VIEWS_KIT_LEFS) {
    read_lef $path
  }
  read_lef $::env(VIEWS_LEF)
  set master ""
  foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $top]
    if {$found ne "NULL" && $found ne ""} { set master $found }
  }
  if {$master eq ""} {
    puts $out "name none"
  } else {
    puts $out "name [$master getName]"
    set unit [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts $out "size [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]"
    foreach term [$master getMTerms] {
      puts $out "pin [$term getName] [$term getSigType] [$term getIoType]"
    }
  }
}
puts $out done
close $out
