source [file join [file dirname [info script]] outline.tcl]
outline::from_database

# remove the corridor's temporary M5 blockage
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M5"} continue
  if {[$box yMax] == [ord::microns_to_dbu [lindex $outline::corridor 3]]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != 1} { error "expected one temporary M5 blockage under the corridor, found $removed" }

# every supply pin, the partitions' included, reaches the M9 pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
