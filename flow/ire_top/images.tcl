read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) { read_lef $lef }
read_lef $::env(PART_LEF)
read_def $::env(IMAGE_DEF)

# One picture a session: a later save_image keeps the display settings of the first.
set hidden {}
set area {}
switch $::env(IMAGE_VIEW) {
  place { set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} }
  route { set hidden {M1 M8 M9 V1 V8} }
  grid { set hidden {M1 M2 M3 M4 V1 V2 V3 V4} }
  keepout {
    set hidden {M8 M9 V8}
    set area [list -area {160 200 240 270}]
  }
}
set options {}
foreach layer $hidden { lappend options -display_option [list Layers/$layer false] }
save_image -width $::env(IMAGE_WIDTH) {*}$area {*}$options $::env(IMAGE_FILE)
