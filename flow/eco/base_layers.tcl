# every instance of a level, fill and taps too, as name, master, origin and orientation
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

set lines {}
foreach inst [$block getInsts] {
  lassign [$inst getOrigin] x y
  lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

set file [open $::env(ECO_BASE_TABLE) w]
foreach line [lsort -index 0 $lines] {
  puts $file [join $line " "]
}
close $file
puts "base_layers.tcl: [llength $lines] instances of [$block getName] to $::env(ECO_BASE_TABLE)"
