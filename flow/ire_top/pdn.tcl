source [file join [file dirname [info script]] outline.tcl]
outline::from_database

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top rows and mesh, with the supply pins on M9 where the SoC grid lands
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V7 arrays at pdngen's default pitch break the cut spacing, and V8 the wide-wire rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# No M6 strap may cross the corridor, so M5 straps under it would be left unconnected and pdngen
# stops (PDN-0179). A temporary M5 blockage over the corridor keeps them out. Its margin is just
# over a VDD and VSS pair (0.312 um), because a wider one also takes the straps beside the corridor,
# and the rails there then go more than two strap pitches without a via. The rows under
# the corridor are fed along their rails, and the blockage goes again after pdngen.
set margin 0.4
lassign $outline::corridor x0 y0 x1 y1
lassign [lmap value [list [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] $y1] { ord::microns_to_dbu $value }] x0 y0 x1 y1
odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M5] $x0 $y0 $x1 $y1

# partitions take the M6 straps on their M5 supply pins
define_pdn_grid -name partitions -macro -cells ire_part -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid partitions -layers {M5 M6}
