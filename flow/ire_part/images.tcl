read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# placement: cells and macros without wires
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} { lappend options -display_option [list Layers/$layer false] }
save_image -width 1600 {*}$options $::env(IMAGE_DIR)/ire_part_place.png
