read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

# outputs that the reference lacks
foreach port $::env(EQUIV_REMOVE_PORTS) {
  set removed 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $port || [string match "$port\\\[*\\\]" [$bterm getName]]} {
      # the flow keeps port buffers from repair by dont_touch on their nets
      set net [$bterm getNet]
      if {$net ne "NULL"} { $net setDoNotTouch 0 }
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
  if {!$removed} { error "equiv_netlist.tcl: no port $port in $::env(EQUIV_ODB)" }
  puts "equiv_netlist.tcl: $removed bits of $port taken off"
}

# instance pins that the reference ties low (pattern INSTANCE/PIN), tied low here too
if {[info exists ::env(EQUIV_TIE_LOW)] && $::env(EQUIV_TIE_LOW) ne ""} {
  set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
  set tied 0
  foreach pattern $::env(EQUIV_TIE_LOW) {
    lassign [split $pattern /] inst_pattern pin_pattern
    foreach inst [$block getInsts] {
      if {![string match $inst_pattern [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![string match $pin_pattern [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { $net setDoNotTouch 0 }
        $iterm disconnect
        set tie [odb::dbInst_create $block $tie_master "equiv_tie_$tied"]
        set low [odb::dbNet_create $block "equiv_low_$tied"]
        [$tie findITerm L] connect $low
        $iterm connect $low
        incr tied
      }
    }
  }
  if {!$tied} { error "equiv_netlist.tcl: no pin fits $::env(EQUIV_TIE_LOW)" }
  puts "equiv_netlist.tcl: $tied instance pins tied low"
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
