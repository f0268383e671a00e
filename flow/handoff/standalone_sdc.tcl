# tclsh standalone_sdc.tcl MODE.sdc CLOCKS OUT.sdc
proc inline {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  set text {}
  foreach line $lines {
    if {[regexp {^\s*source\s.*?([\w.]+\.sdc)\]?\s*$} $line -> name]} {
      append text "# $line\n" [inline [file join [file dirname $path] $name]]
    } elseif {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
      append text "# $line\n" [reference_proc]
      incr ::helpers
    } elseif {[regexp {^\s*source\s} $line]} {
      error "standalone_sdc.tcl: $path sources a file that can't be inlined: $line"
    } else {
      append text $line \n
    }
  }
  return $text
}

# The sign-off's helper picks the register nearest the mean clock arrival of the layout.
# Its choice on this layout stands in for it, so the file needs no other.
proc reference_proc {} {
  set text "proc at_mean_arrival {clock} {\n"
  append text "  set reference [list $::reference]\n"
  append text "  list -clock \$clock -reference_pin \[get_pins \[list \[dict get \$reference \$clock\]\]\]\n"
  append text "}\n"
  return $text
}

lassign $argv source clocks target
set file [open $clocks]
set reference {}
foreach line [split [read -nonewline $file] \n] {
  if {[llength $line] != 2} { error "standalone_sdc.tcl: $clocks: unparsed line '$line'" }
  lappend reference {*}$line
}
close $file
if {![llength $reference]} { error "standalone_sdc.tcl: $clocks names no clock" }

set helpers 0
set text "# written by flow/handoff/standalone_sdc.tcl from [file tail $source]\n[inline $source]"
if {[regexp {mean_clock_arrival} $text]} { error "standalone_sdc.tcl: $source uses mean_clock_arrival, which has no stand-in" }
if {$helpers == 0 && [regexp {at_mean_arrival} $text]} { error "standalone_sdc.tcl: $source calls at_mean_arrival without sourcing it" }
set file [open $target w]
puts -nonewline $file $text
close $file
puts "standalone_sdc.tcl: $target from $source, reference registers [dict keys $reference]"
