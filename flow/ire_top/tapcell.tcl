source [file join [file dirname [info script]] outline.tcl]
outline::from_database

set block [ord::get_db_block]

# rows clear of the partitions
cut_rows -halo_width_x $outline::halo -halo_width_y $outline::halo

# rows clear of the cell blockages, which cut_rows leaves whole
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span yMax] <= [$box yMin] || [$span yMin] >= [$box yMax]} continue
    if {[$span xMax] <= [$box xMin] || [$span xMin] >= [$box xMax]} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set right [$span xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {([$box xMin] - $x) / $step}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $left_sites $step
    }
    set start [expr {$x + (([$box xMax] - $x + $step - 1) / $step) * $step}]
    set right_sites [expr {($right - $start) / $step}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL $right_sites $step
    }
  }
}

# A row that cannot hold a tap cannot hold a tapped cell either, so it goes.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $tap_width} { odb::dbRow_destroy $row }
}

# Taps in every row segment, however short, spaced evenly at most 40 um apart, so every cell
# lies within 20 um of a tap in its own row. The platform's tapcell skips rows under 14 um.
set tap_pitch [ord::microns_to_dbu 40.0]
set count 0
foreach row [$block getRows] {
  set span [$row getBBox]
  set step [[$row getSite] getWidth]
  set taps [expr {max(1, int(ceil(double([$span dx]) / $tap_pitch)))}]
  for {set index 0} {$index < $taps} {incr index} {
    set center [expr {[$span xMin] + ($index + 0.5) * [$span dx] / $taps}]
    set x [expr {[$span xMin] + int(round(($center - $tap_width / 2.0 - [$span xMin]) / $step)) * $step}]
    set x [expr {min(max($x, [$span xMin]), [$span xMax] - $tap_width)}]
    set tap [odb::dbInst_create $block $tap_master TAP_[incr count]]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$span yMin]
    $tap setPlacementStatus LOCKED
  }
}

# every row segment must have its tap
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  lassign [$inst getLocation] x y
  dict lappend tapped $y $x
}
foreach row [$block getRows] {
  set span [$row getBBox]
  set found 0
  if {[dict exists $tapped [$span yMin]]} {
    foreach x [dict get $tapped [$span yMin]] {
      if {$x >= [$span xMin] && $x + $tap_width <= [$span xMax]} { set found 1; break }
    }
  }
  if {!$found} { error "row [$row getName] has no tap" }
}
puts "taps: $count in [llength [$block getRows]] row segments"
