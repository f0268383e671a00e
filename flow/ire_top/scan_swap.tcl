# Each flop becomes the scan flop of the same drive and flavour. The scan flop has two pins
# more, which swapMaster refuses, so the instance is destroyed and made again under its name.
# SE joins scan_en here and SI is joined when the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_twins {DFFHQN SDFH}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Z]+)x(\d+)_(ASAP7_75t_\w+)$} $master -> kind drive flavour]} continue
  if {![dict exists $scan_twins $kind]} {
    lappend kept "[$inst getName] ($master)"
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $kind]x${drive}_$flavour]
  if {$twin eq "NULL"} { error "scan_swap.tcl: $master of [$inst getName] has no scan flop" }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan_swap.tcl: $swapped flops swapped for scan flops"
# the synchronizers' flops have an asynchronous set or reset, which no scan flop of the kit has
puts "scan_swap.tcl: [llength $kept] flops stay off the chains: $kept"
