source [file join [file dirname [info script]] outline.tcl]
outline::from_database

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc outline::obstruct {block layer box} {
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
}

# thermal sensor keep-out: no cells and no M1 to M7 wires within its margin
create_blockage -region $outline::keepout_blockage
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  outline::obstruct $block [$tech findLayer $name] $outline::keepout_blockage
}

# the sensor's own nets leave to the north on M6 and M7
foreach name {M6 M7} {
  outline::obstruct $block [$tech findLayer $name] $outline::corridor
}
