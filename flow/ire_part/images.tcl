read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# placement shows cells and macros without wires, route every wire above M1
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9}
if {$::env(IMAGE_VIEW) eq "route"} { set hidden {M1 V1} }
set options {}
foreach layer $hidden { lappend options -display_option [list Layers/$layer false] }
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_FILE)
