# flow hygiene of a placed level: constrained endpoints, legal placement with
# legal macros, and supplies in one piece; run inside the flow (its variables
# name the database, the libraries and the SDC)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
read_sdc $::env(CHECK_SDC)

set failures 0

# every endpoint has a clock and a constraint
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
# the kit's fast Liberty lacks a few arcs' groups (STA-1122); that is a note
# on the library, not a timing check
set findings [lsearch -all -inline -not -regexp [split $setup_text "\n"] {STA-1122|^\s*$}]
# spare flops have their clock pins tied low, so their unclocked pins are left out, and a
# warning goes with them when no other pin stays under it
set kept {}
set header ""
foreach line $findings {
  if {[regexp {^\s+\S} $line]} {
    if {[regexp {^\s*spare_g[0-9]+_[a-z0-9]+_[0-9]+/CLK$} $line]} continue
    if {$header ne ""} { lappend kept $header; set header "" }
    lappend kept $line
  } elseif {[regexp {unclocked register/latch pins} $line]} {
    set header $line
  } else {
    set header ""
    lappend kept $line
  }
}
set findings $kept
if {[llength $findings]} {
  set setup_text [join $findings "\n"]
  puts "FAIL constrained: check_setup reports\n$setup_text"
  incr failures
} else {
  puts "PASS constrained: check_setup is clean"
}

# cells and macros legally placed
if {[catch { check_placement -verbose } message]} {
  puts "FAIL placement: $message"
  incr failures
} else {
  puts "PASS placement: check_placement is clean"
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  if {![$inst isPlaced]} {
    puts "FAIL macro [$inst getName] is not placed"
    incr failures
  }
}

# each supply net in one piece, every supply pin on it
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} {
    puts "FAIL supply $net: $message"
    incr failures
  } else {
    puts "PASS supply $net: connected"
  }
}

if {$failures} {
  puts "check_placed: $failures failed"
  exit 1
}
puts "check_placed: all passed"
