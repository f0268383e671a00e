set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# instances of one master, sorted by path, optionally only those whose path fits a pattern
proc macros_of {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set path [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $path]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# snapped down to the rows and sites, then fixed
proc place_fixed {name x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set row [lindex [$block getRows] 0]
  set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
  set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
  set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set x [expr {$core_west + floor(($x - $core_west) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_south + floor(($y - $core_south) / $row_height + 1e-6) * $row_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient

  # place_macro puts the pins on their tracks, which can lift a macro up to a
  # track past the core's north or east edge; step it back by a row or a site
  set inst [$block findInst $name]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  if {[$box yMax] > [$core yMax]} {
    set y [expr {$y - $row_height}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
  }
  if {[$box xMax] > [$core xMax]} {
    set x [expr {$x - $site_width}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
  }
  set box [$inst getBBox]
  if {[$box yMax] > [$core yMax] || [$box xMax] > [$core xMax]} {
    error "macros.tcl: $name still reaches past the core"
  }
  $inst setPlacementStatus FIRM
  puts "macros.tcl: $name at [format {%.3f %.3f} [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] $orient"
}

proc expect {kind names count} {
  if {[llength $names] != $count} { error "macros.tcl: found [llength $names] $kind, expected $count: $names" }
}

# row banks: a 2 x 2 block on the west edge, centred, with the pin edges facing a
# 20 um spine that holds the rotation mux, the window and the depthwise array
set banks [macros_of fakeram_256x64]
expect "row banks" $banks 4
lassign [master_size fakeram_256x64] bank_width bank_height
set spine 20.0
set bank_south [expr {$core_south + (($core_north - $core_south) - 2 * $bank_height) / 2}]
set west_column $core_west
set east_column [expr {$core_west + $bank_width + $spine}]
foreach name $banks column {west east west east} level {0 0 1 1} {
  set y [expr {$bank_south + $level * $bank_height}]
  if {$column eq "west"} {
    place_fixed $name $west_column $y MY
  } else {
    place_fixed $name $east_column $y R0
  }
}
set bank_block_east [expr {$east_column + $bank_width}]

# expansion and projection weights on the north edge, between the banks and the pin field
set expansion_weights [macros_of fakeram7_128x64 $::env(EXPANSION_WEIGHTS)]
set projection_weights [macros_of fakeram7_128x64 $::env(PROJECTION_WEIGHTS)]
expect "expansion weight memories" $expansion_weights 1
expect "projection weight memories" $projection_weights 1
lassign [master_size fakeram7_128x64] weight_width weight_height
set weight_south [expr {$core_north - $weight_height}]
place_fixed [lindex $expansion_weights 0] [expr {$bank_block_east + 24.0}] $weight_south R0
place_fixed [lindex $projection_weights 0] [expr {$core_east - $weight_width}] $weight_south R0

# taps and biases on the south edge beside the spine's mouth, where the requantizers sit
set tables [concat [macros_of fakeram_32x46 $::env(DEPTHWISE_TAPS)] [macros_of fakeram_32x46 $::env(BIASES)]]
expect "tap and bias memories" $tables 2
lassign [master_size fakeram_32x46] table_width table_height
set table_west [expr {$bank_block_east + 20.0}]
place_fixed [lindex $tables 0] $table_west $core_south R0
place_fixed [lindex $tables 1] $table_west [expr {$core_south + $table_height + 0.27}] R0

set blocks [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
if {[llength $blocks] != 8} { error "macros.tcl: the partition holds [llength $blocks] macros, not the eight planned" }
