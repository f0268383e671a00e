# clock wires are estimated as M5, on which the tree's trunks will run
set_wire_rc -clock -layer M5

# the sign-off limit on clock pins is 60 ps at the typical corner; 55 ps at
# the slow corner keeps the typical slew well under it
set_max_transition -clock_path 55 [get_clocks clk]

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins leave the clock net now and join
# the register tree once it is built (cts_repair.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "cts_pre.tcl: macro [$inst getName] has no clock net" }
  lappend ::sram_clock_pins [$inst getName]
  $pin disconnect
}
puts "cts_pre.tcl: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
