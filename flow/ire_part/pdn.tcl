# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: M1 and M2 on the cell rails, straps on M3 to M5, pins on M5
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.198 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M4 -width 0.120 -spacing 0.264 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M4 M5}

# SRAMs: the core's M5 straps pass over them and drop onto their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64 fakeram_32x46} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
