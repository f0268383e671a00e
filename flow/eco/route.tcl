# Routes the changed nets alone, in a scratch session from the patched DEF. The router moves
# neighbouring wires and clock trunks around any net it routes, and FIXED wiring or dont_touch
# do not stop it, so every other net becomes special here with its shapes as special wires.
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

# nets of the kinds routed in this pass; the rest of the changed nets is held too
set changed [dict create]
set file [open $::env(ECO_CHANGED)]
foreach line [split [read $file] \n] {
  if {[llength $line] >= 2 && [lindex $line 1] in $::env(ECO_ROUTE_KINDS)} { dict set changed [lindex $line 0] [lindex $line 1] }
}
close $file
if {![dict size $changed]} {
  puts "route.tcl: no $::env(ECO_ROUTE_KINDS) net to route"
  write_def $::env(ECO_ROUTED_DEF)
  exit
}

# held nets
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route.tcl: $held nets held as special wiring ($shapes shapes), [dict size $changed] to route"

source $::env(ECO_FASTROUTE_TCL)
global_route -verbose
set route_args [list -output_drc $::env(ECO_ROUTE_DRC) -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args

set file [open $::env(ECO_ROUTE_DRC)]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "route.tcl: $violations routing violations"
if {$violations > 0} { error "route.tcl: the router left $violations violations" }
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "route.tcl: $name has no wiring"
  }
}
write_def $::env(ECO_ROUTED_DEF)
