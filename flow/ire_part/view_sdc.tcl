# tclsh view_sdc.tcl FUNC.sdc OUT.sdc writes one file from the func constraints, with the
# files they source from the constraints folder inlined and every set_driving_cell left out.
# The timing model would otherwise count the driver of clk into every arc. The test
# controls' case analysis is left out too, so the views time scan_in and scan_out,
# which the top's lockup latches and chains need.

proc inline {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set text {}
  foreach line $lines {
    if {[regexp {^\s*source\s.*?([\w.]+\.sdc)\]?\s*$} $line -> name]} {
      append text "# $line\n" [inline [file join [file dirname $path] $name]]
    } elseif {[regexp {^\s*set_driving_cell\s} $line]} {
      append text "# left out of the views: $line\n"
      incr ::dropped
    } elseif {[regexp {^\s*set_case_analysis\s.*scan_en} $line]} {
      append text "# left out of the views, so that they carry the scan arcs: $line\n"
    } else {
      append text $line \n
    }
  }
  return $text
}

lassign $argv source target
set dropped 0
set text [inline $source]
if {$dropped == 0} { error "view_sdc.tcl: $source sets no driving cell, so the copy would equal it" }
set file [open $target w]
puts -nonewline $file $text
close $file
puts "view_sdc.tcl: $target from $source, $dropped set_driving_cell lines left out"
