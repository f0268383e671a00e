# the spliced DEF as the ECO's database, then its DEF and netlist as the final stage writes them
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

set file [open $::env(ECO_DONT_TOUCH)]
set restored 0
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} { error "finish.tcl: no $kind $name to set dont_touch on" }
  $object setDoNotTouch 1
  incr restored
}
close $file
puts "finish.tcl: dont_touch on $restored instances and nets as patched"

# every supply pin on its grid, the wiring closed and legal
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies} { error "finish.tcl: $open_supplies supply pins are unconnected" }
set faults [check_wiring]
puts "finish.tcl: $faults wiring faults"
if {$faults > 0} { error "finish.tcl: the wiring has $faults faults" }
detailed_route -check_only -output_drc $::env(ECO_FINAL_DRC)
set file [open $::env(ECO_FINAL_DRC)]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "finish.tcl: $violations routing violations in the whole layout"
if {$violations > 0} { error "finish.tcl: $violations routing violations" }
set antenna_nets [check_antennas -report_file $::env(ECO_ANTENNAS)]
puts "finish.tcl: $antenna_nets nets with antenna violations"
if {$antenna_nets > 0} { error "finish.tcl: $antenna_nets nets break antenna rules" }

set results $::env(RESULTS_DIR)
set stem $::env(ECO_STEM)
write_db $results/$stem.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/$stem.def
write_verilog $results/$stem.v -remove_cells [find_physical_only_masters]
