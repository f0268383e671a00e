# tclsh views_check.tcl PINS ire_part.lef SLOW.lib FAST.lib checks the views that the top reads:
# the signal pins, their edge and half, the supply pins' layer, and a fast view with its own delays

set failures 0
proc fail {message} {
  puts "views_check.tcl: FAIL $message"
  incr ::failures
}

lassign $argv expected lef slow_lib fast_lib

# abstract: pin shapes by pin
set file [open $lef]
set pin ""
set width 0
set height 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} continue
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set pins $pin use SIGNAL
    dict set pins $pin shapes {}
    continue
  }
  if {[regexp {^\s*(OBS|END\s+ire_part)\s*$} $line]} { set pin "" }
  if {$pin eq ""} continue
  if {[regexp {^\s*USE\s+(\w+)} $line -> use]} { dict set pins $pin use $use }
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
    dict with pins $pin { lappend shapes [list $layer $x0 $y0 $x1 $y1] }
  }
}
close $file
if {$width == 0} { fail "$lef has no SIZE" }

set signals 0
set supplies {}
dict for {name pin} $pins {
  set use [dict get $pin use]
  set shapes [dict get $pin shapes]
  if {![llength $shapes]} { fail "pin $name has no shape" }
  if {$use in {POWER GROUND}} {
    lappend supplies $name
    foreach shape $shapes {
      if {[lindex $shape 0] ne "M5"} { fail "supply pin $name has a shape on [lindex $shape 0]" ; break }
    }
    continue
  }
  incr signals
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {abs($x1 - $width) > 0.001} { fail "pin $name is not on the east edge ($x1, edge at $width)" }
    if {$y1 > $height / 2} { fail "pin $name lies in the upper half (y up to $y1 of $height)" }
  }
}
if {$signals != $expected} { fail "$signals signal pins, expected $expected" }
if {[lsort $supplies] ne {VDD VSS}} { fail "supply pins are '$supplies', expected VDD and VSS" }
puts "views_check.tcl: $lef: $signals signal pins on the east edge's lower half, supplies [lsort $supplies] on M5"

# clock-to-output of each output pin: the largest first table entry of its rising_edge arcs
proc clock_to_output {lib} {
  set file [open $lib]
  set result [dict create]
  set pin ""
  set edge 0
  set table 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} { set edge 0 ; continue }
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} { set edge 0 ; continue }
    if {[regexp {timing_type\s*:\s*rising_edge} $line]} { set edge 1 ; continue }
    if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} { set table 1 ; continue }
    if {$table && $edge && [regexp {values\s*\(\s*"([^,"]+)} $line -> value]} {
      if {![dict exists $result $pin] || $value > [dict get $result $pin]} { dict set result $pin $value }
    }
    set table 0
  }
  close $file
  return $result
}

set slow [clock_to_output $slow_lib]
set fast [clock_to_output $fast_lib]
if {![dict size $slow]} { fail "$slow_lib has no clock-to-output arc" }
set highest 0.0
dict for {name slow_delay} $slow {
  if {![dict exists $fast $name]} { fail "$fast_lib has no clock-to-output arc for $name" ; continue }
  set ratio [expr {[dict get $fast $name] / $slow_delay}]
  set highest [expr {max($highest, $ratio)}]
  if {$ratio > 0.75} { fail "$name: clock to output [dict get $fast $name] ps fast against $slow_delay ps slow" }
}
set slow_worst [tcl::mathfunc::max {*}[dict values $slow]]
set fast_worst [tcl::mathfunc::max {*}[dict values $fast]]
puts [format "views_check.tcl: clock to output at least load, worst %.1f ps slow and %.1f ps fast over %d outputs, fast/slow at most %.2f" \
  $slow_worst $fast_worst [dict size $slow] $highest]

if {$failures} { error "views_check.tcl: $failures failures" }
