read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) { read_lef $lef }
read_lef $::env(PART_LEF)
read_def $::env(IMAGE_DEF)

# placement without the mesh above M5, the whole grid, and the keep-out with its corridor
set upper {}
foreach layer {M6 M7 M8 M9 V5 V6 V7 V8} { lappend upper -display_option [list Layers/$layer false] }
save_image -width 2000 {*}$upper $::env(IMAGE_DIR)/top_place.png
set lower {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} { lappend lower -display_option [list Layers/$layer false] }
save_image -width 2000 {*}$lower $::env(IMAGE_DIR)/top_grid.png
save_image -area {150 190 220 260} -width 1400 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $::env(IMAGE_DIR)/top_keepout.png
