# the register that the constraints' at_mean_arrival picks for each clock on this layout,
# with both corners loaded as in the flow's repair, one line "clock pin" a clock
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set file [open $::env(HANDOFF_CLOCKS) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {![dict exists $words -reference_pin]} {
    error "clock_reference.tcl: $name has no reference register, so the clock tree is missing"
  }
  set pin [get_full_name [dict get $words -reference_pin]]
  puts $file "$name $pin"
  puts "clock_reference.tcl: $name at $pin"
}
close $file
