# tclsh outline.tcl die|core|report LEF MIX EVERY GROUPS prints that area for make.
# The outline holds the measured content of the gated design at 53 %. Content is the
# cells, taps and macros of its final layout on an outline of 15,650 um2 (52.4 % there);
# an outline of 52.7 % had been derived from the first gated layout, on the 1.0.1
# outline, where repair and taps took 47 um2 more. The aspect stays that of the first
# outline, which the top's channels were derived for.
#
# The spare cells are added to that content: the area of one group from the spare mix
# (master:count pairs with the ties, the flop in every group or every second one) and the cells' sizes
# in the LEF, times the expected group count. The spare stage places its groups by the
# distance rule and prints their number, which the count here is kept to.

lassign [lrange $argv 1 end] cell_lef spare_mix flop_every spare_groups
if {$spare_groups eq ""} { error "usage: tclsh outline.tcl die|core|report LEF MIX EVERY GROUPS" }
set file [open $cell_lef]
set lef [read $file]
close $file
set group_area 0.0
set flop_area 0.0
foreach pair $spare_mix {
  lassign [split $pair :] name count
  set start [string first "MACRO $name\n" $lef]
  if {$start < 0 || ![regexp -start $start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> width height]} {
    error "no SIZE for $name in $cell_lef"
  }
  if {[string match SDF* $name] || [string match DFF* $name]} {
    set flop_area [expr {$flop_area + $count * $width * $height}]
  } else {
    set group_area [expr {$group_area + $count * $width * $height}]
  }
}
set spare_area [expr {$spare_groups * $group_area + ($spare_groups / $flop_every) * $flop_area}]

set content [expr {8199.3 + $spare_area}]
set utilization 0.53
set aspect [expr {145.26 / 117.99}]
set site_width 0.054
set row_height 0.27

set core_area [expr {$content / $utilization}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]

# Core inside the die, so that the M4 straps end clear of the pins: the usual ring of
# 0.54 um on every side, which with the 53 % core gives a die of about 15,740 um2.
set margin_x 0.54
set margin_y 0.54
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

switch [lindex $argv 0] {
  die { puts [format "0 0 %.3f %.3f" $die_width $die_height] }
  core { puts [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] }
  report {
    puts [format "spares %d groups, %.2f um2" $spare_groups $spare_area]
    puts [format "core %d sites x %d rows, %.3f x %.3f um, %.1f um2, %.2f %%" $sites $rows $core_width $core_height \
      [expr {$core_width * $core_height}] [expr {100 * $content / ($core_width * $core_height)}]]
    puts [format "die %.3f x %.3f um, %.1f um2, ring %.3f um in x and %.3f um in y" $die_width $die_height \
      [expr {$die_width * $die_height}] $margin_x $margin_y]
  }
  default { error "usage: tclsh outline.tcl die|core|report LEF MIX EVERY GROUPS" }
}
