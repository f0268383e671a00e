# Planted case for scripts/macro_pin_vias.tcl: in a routed database (ODB), one grid via on a
# macro's supply pin is drawn back with its enclosure on the pin's layer as high (or as wide)
# as the pin, as the power-grid generator drew it before; the check must then fail.
source [file join [file dirname [info script]] .. scripts macro_pin_vias_procs.tcl]
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set hits [macro_pin_vias::find $block]
if {[llength $hits] == 0} { error "macro_pin_vias_case: no via on a macro pin to plant on" }
lassign [lindex $hits 0] sbox net layer via_name boxes x y
set horizontal [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
foreach pin [macro_pin_vias::pins $block] {
  lassign $pin pin_net pin_layer px1 py1 px2 py2
  if {$pin_net ne $net || $pin_layer ne $layer} { continue }
  foreach box $boxes {
    lassign $box l t bx1 by1 bx2 by2
    if {$l ne $layer} { continue }
    if {$x + $bx1 >= $px1 && $y + $by1 >= $py1 && $x + $bx2 <= $px2 && $y + $by2 <= $py2} { set found $pin }
  }
  if {[info exists found]} { break }
}
lassign $found pin_net pin_layer px1 py1 px2 py2
set via [odb::dbVia_create $block planted_full_pin]
foreach box $boxes {
  lassign $box l t bx1 by1 bx2 by2
  if {$l eq $layer} {
    if {$horizontal} { set by1 [expr {$py1 - $y}]; set by2 [expr {$py2 - $y}] } else { set bx1 [expr {$px1 - $x}]; set bx2 [expr {$px2 - $x}] }
  }
  odb::dbBox_create $via [$tech findLayer $l] $bx1 $by1 $bx2 $by2
}
set swire [$sbox getSWire]
set shape [$sbox getWireShapeType]
odb::dbSBox_destroy $sbox
odb::dbSBox_create $swire $via $x $y $shape
puts "planted: $via_name at ($x, $y) drawn as planted_full_pin"
set ::macro_pin_vias_planted 1
source [file join [file dirname [info script]] .. scripts macro_pin_vias.tcl]
