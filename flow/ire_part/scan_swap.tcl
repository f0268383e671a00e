# every flop becomes its scan twin of the same drive and flavour. The twin has two
# pins more, which odb's swapMaster refuses, so the instance is made anew under its
# own name. SE joins scan_en now, SI is joined when the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set twins {DFFHQN SDFH DFFLQN SDFL}

set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]+)x(\d+)_(ASAP7_75t_\w+)$} $master -> kind drive flavour]} continue
  if {![dict exists $twins $kind]} {
    lappend unswapped "[$inst getName] ($master)"
    continue
  }
  set twin [$db findMaster [dict get $twins $kind]x${drive}_$flavour]
  if {$twin eq "NULL"} { error "scan_swap.tcl: $master of [$inst getName] has no scan twin" }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap.tcl: $swapped flops swapped for scan flops"
if {[llength $unswapped]} {
  # asynchronous set or reset: no scan flop of the kit has one
  puts "scan_swap.tcl: [llength $unswapped] flops stay off the chains: [lrange $unswapped 0 19]"
}
