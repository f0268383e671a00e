source [file join [file dirname [info script]] outline.tcl]
outline::from_database

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc outline::obstruct {block layer box} {
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
}

# thermal sensor keep-out: no cells and no M1 to M7 wires within its margin. The cells keep a
# row and 0.54 um further off, so that wires to pins beside the keep-out have their
# spacing to it; clock wires with their wide spacing broke it at the east edge.
lassign $outline::keepout_blockage x0 y0 x1 y1
create_blockage -region [list [expr {$x0 - 0.54}] [expr {$y0 - 0.27}] [expr {$x1 + 0.54}] [expr {$y1 + 0.27}]]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  outline::obstruct $block [$tech findLayer $name] $outline::keepout_blockage
}

# the sensor's own nets leave to the north on M6 and M7
foreach name {M6 M7} {
  outline::obstruct $block [$tech findLayer $name] $outline::corridor
}
