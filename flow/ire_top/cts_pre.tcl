source [file join [file dirname [info script]] router_settings.tcl]

# clock wires are estimated as M5, on which the tree's trunks will run
set_wire_rc -clock -layer M5

# the sign-off limit on clock pins is 60 ps at the typical corner; 55 ps at the slow corner
# keeps the typical slew well under it
set_max_transition -clock_path 55 [get_clocks {clk pclk}]

# The placement regions have served. The legalizer keeps new cells out of them, which left the
# tree's buffers for the strips and channels at the regions' ends and their leaf wires up to
# 60 um long, so they go now. The groups stay, to name the registers in the reports.
set regions 0
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
  incr regions
}
puts "cts_pre.tcl: $regions placement regions removed"
