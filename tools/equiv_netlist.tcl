read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

# outputs that the reference lacks
foreach port $::env(EQUIV_REMOVE_PORTS) {
  set removed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $port || [string match "$port\\\[*\\\]" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
  if {!$removed} { error "equiv_netlist.tcl: no port $port in $::env(EQUIV_ODB)" }
  puts "equiv_netlist.tcl: $removed bits of $port taken off"
}

# cells without signal pins (taps, fill) carry no logic and have no Liberty
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} continue
  set signals [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {![llength $signals]} { lappend physical [$master getName] }
}
puts "equiv_netlist.tcl: left out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
