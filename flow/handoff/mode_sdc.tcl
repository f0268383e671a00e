# tclsh mode_sdc.tcl MODE.sdc OUT.sdc copies a standalone SDC for the timing views of its mode.
# Every set_driving_cell is left out, because the model writer would count the clock port's
# driver into every arc. The mode's case analysis stays, so that each view holds the arcs of
# its own mode and no others.

lassign $argv source target
set file [open $source]
set lines [split [read -nonewline $file] \n]
close $file

set dropped 0
set text "# written by flow/handoff/mode_sdc.tcl from [file tail $source]\n"
foreach line $lines {
  if {[regexp {^\s*source\s} $line]} {
    error "mode_sdc.tcl: $source sources a file, so it is not standalone: $line"
  } elseif {[regexp {^\s*set_driving_cell\s} $line]} {
    append text "# left out of the views: $line\n"
    incr dropped
  } else {
    append text $line \n
  }
}
if {$dropped == 0} { error "mode_sdc.tcl: $source sets no driving cell, so the copy would equal it" }

set file [open $target w]
puts -nonewline $file $text
close $file
puts "mode_sdc.tcl: $target from $source, $dropped set_driving_cell lines left out"
