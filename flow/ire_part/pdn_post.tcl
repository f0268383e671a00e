# After the power grid: draw again the grid's vias on the SRAMs' supply pins with an M4
# enclosure that is legal without the pin (scripts/macro_pin_vias_procs.tcl gives the rule
# and the size), and print those vias before and after. The flow stops if one is left.
source $::env(MACRO_PIN_VIAS_TCL)
set block [ord::get_db_block]
macro_pin_vias::report $block "as the grid drew them"
puts "macro-pin vias: [macro_pin_vias::redraw $block] drawn again"
if {[macro_pin_vias::report $block "final"] > 0} {
  error "macro-pin vias: an enclosure on a macro pin is still an even multiple of its layer's minimum width"
}
