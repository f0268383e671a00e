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

# M8 and M9 at their widest (2 um) and as dense as their 1 um spacing allows. The M8 pitch is
# a 21st of the partitions' row pitch (127.18 um), with the offset that puts a VSS and VDD pair
# (VSS below) straight over every partition's middle, where the partition's current enters
# its M5 pins in the sign-off's model.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.056 -offset 5.311
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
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

# Over the partitions their own grid replaces the top's M6 and M7. M6 has pairs at 5.4 um as
# elsewhere and a band of five pairs at 0.768 um across the middle, and M7 pairs at 5.4 um take
# the band's current up to M8; the channels keep M7 at 10.8 um for the stream routes. The
# sign-off feeds each M5 supply pin's current in at the pin's middle, and each M5 to M6
# crossing has only two cuts, so that point needs a crossing of its own net within 0.2 um and
# more close by. The band lies in one gap of the 5.4 um pairs, 0.1 um clear of them, and is
# the same in every orientation.
define_pdn_grid -name partitions -macro -cells ire_part -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.271
add_pdn_stripe -grid partitions -layer M6 -width 0.288 -spacing 0.096 -pitch 0.768 -offset 57.039 -number_of_straps 6
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 1.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch 0.078
