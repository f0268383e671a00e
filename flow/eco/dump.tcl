# instances, pins and ports of a database, for the patch planner
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set file [open $::env(ECO_DUMP) w]

puts $file "units [[ord::get_db_tech] getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  puts $file [join [list inst [$inst getName] [$master getName] [$master getType] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst isDoNotTouch]] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    puts $file [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] \
      [expr {$net eq "NULL" ? "" : [$net getName]}] $x $y] "\t"]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set box [$bterm getBBox]
  puts $file [join [list port [$bterm getName] [$bterm getIoType] [$net getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] "\t"]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  puts $file [join [list net [$net getName] [$net getSigType] [$net isDoNotTouch]] "\t"]
}
close $file
puts "dump.tcl: [llength [$block getInsts]] instances of [$block getName] to $::env(ECO_DUMP)"
