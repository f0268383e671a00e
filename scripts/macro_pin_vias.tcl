# Grid vias on macro supply pins in a routed database (ODB): a line for each via definition,
# with its count, cuts and enclosure on the pin's layer. Exits 1 if an enclosure there is an
# even multiple of the layer's minimum width (rule W.3 of M4 to M7), which the kit's deck
# refuses wherever the macro's pin is not drawn.
source [file join [file dirname [info script]] macro_pin_vias_procs.tcl]
# tests/macro_pin_vias_case.tcl loads a database with a planted via first
if {![info exists ::macro_pin_vias_planted]} { read_db $::env(ODB) }
set block [ord::get_db_block]
set bad [macro_pin_vias::report $block [$block getName]]
# a design whose grid reaches no macro pin has nothing to judge, which is no pass
if {$::macro_pin_vias::found == 0} {
  puts "macro-pin vias: FAIL, no grid via on a macro supply pin was found"
  exit 1
}
if {$bad > 0} {
  puts "macro-pin vias: FAIL, $bad vias with an enclosure that is not legal on its own"
  exit 1
}
puts "macro-pin vias: PASS"
exit 0
