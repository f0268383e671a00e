# tclsh outline.tcl LEF die (or core) prints that area for make. The hooks source this file
# and derive the same outline from the partition master in the database.

proc lef_size {lef cell} {
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp "MACRO\\s+$cell\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)" $text -> width height]} {
    error "no SIZE for $cell in $lef"
  }
  list $width $height
}

proc snap {value grid {mode round}} {
  set steps [tcl::mathfunc::$mode [expr {double($value) / $grid + 1e-9}]]
  format %.4f [expr {$grid * $steps}]
}

namespace eval outline {
  variable site_width 0.054
  variable row_height 0.27
  variable channel_max 12.0
  variable channel_min 4.0
  variable aspect 1.25
  variable halo 1.0
  variable keepout_size 30.0
  variable keepout_margin 2.0
  variable corridor_width 4.0
}

proc outline::derive {width height} {
  variable site_width
  variable row_height
  variable channel_max
  variable channel_min
  variable aspect
  variable keepout_size
  variable keepout_margin
  variable corridor_width
  variable part_width
  variable part_height
  variable channel_x
  variable channel_y
  variable die_width
  variable die_height
  variable keepout
  variable keepout_blockage
  variable corridor

  set part_width $width
  set part_height $height

  # vertical channels at their widest, horizontal ones from the aspect ratio
  set channel_x $channel_max
  set channel_y [expr {((3 * $part_width + 4 * $channel_x) / $aspect - 3 * $part_height) / 4}]
  if {$channel_y > $channel_max} {
    set channel_y $channel_max
    set channel_x [expr {($aspect * (3 * $part_height + 4 * $channel_y) - 3 * $part_width) / 4}]
  }
  set channel_x [snap $channel_x $site_width floor]
  set channel_y [snap $channel_y $row_height]
  if {$channel_y > $channel_max} { set channel_y [snap $channel_max $row_height floor] }
  if {$channel_x < $channel_min || $channel_y < $channel_min} {
    error "channels of $channel_x x $channel_y um leave no room for the top's cells"
  }
  set die_width [expr {3 * $part_width + 4 * $channel_x}]
  set die_height [expr {3 * $part_height + 4 * $channel_y}]

  set center_x [expr {0.4 * $die_width}]
  set center_y [expr {0.6 * $die_height}]
  set half [expr {$keepout_size / 2}]
  set keepout [lmap value [list [expr {$center_x - $half}] [expr {$center_y - $half}] \
                                [expr {$center_x + $half}] [expr {$center_y + $half}]] { format %.3f $value }]
  # The margin grows to whole sites and rows, and a little past the rails on its edges, so that no
  # supply rail runs along the blockage's edge.
  lassign $keepout x0 y0 x1 y1
  set rail_overlap 0.045
  set keepout_blockage [list \
    [snap [expr {$x0 - $keepout_margin}] $site_width floor] \
    [format %.3f [expr {[snap [expr {$y0 - $keepout_margin}] $row_height floor] - $rail_overlap}]] \
    [snap [expr {$x1 + $keepout_margin}] $site_width ceil] \
    [format %.3f [expr {[snap [expr {$y1 + $keepout_margin}] $row_height ceil] + $rail_overlap}]]]
  set corridor [list $x0 $y1 [format %.3f [expr {$x0 + $corridor_width}]] $die_height]
}

# slot of each partition: column, row (0 is the bottom) and orientation
proc outline::slots {} {
  dict create \
    u_part0 {0 2 R0}  u_part1 {1 2 R0} u_part2 {2 2 MY} \
    u_part3 {0 1 R0}                   u_part4 {2 1 MY} \
    u_part5 {0 0 MX}  u_part6 {1 0 MX} u_part7 {2 0 R180}
}

# lower left corner of a slot
proc outline::slot_origin {column row} {
  variable part_width
  variable part_height
  variable channel_x
  variable channel_y
  list [expr {$channel_x + $column * ($part_width + $channel_x)}] \
       [expr {$channel_y + $row * ($part_height + $channel_y)}]
}

proc outline::slot_box {column row} {
  variable part_width
  variable part_height
  lassign [slot_origin $column $row] x y
  list $x $y [expr {$x + $part_width}] [expr {$y + $part_height}]
}

# the partition's pin field sits in the lower half of its east edge before mirroring
proc outline::pin_side {orientation} {
  expr {$orientation in {R0 MX} ? "east" : "west"}
}

proc outline::pin_half {orientation} {
  expr {$orientation in {R0 MY} ? "lower" : "upper"}
}

proc outline::from_database {} {
  set master [[ord::get_db] findMaster ire_part]
  if {$master eq "NULL"} { error "the partition ire_part has no LEF in this session" }
  derive [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# the core stops a row short of the die's edges, so that no supply rail straddles them
proc outline::core {} {
  variable row_height
  variable die_width
  variable die_height
  list $row_height $row_height [format %.3f [expr {$die_width - $row_height}]] [format %.3f [expr {$die_height - $row_height}]]
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  outline::derive {*}[lef_size [lindex $argv 0] ire_part]
  switch [lindex $argv 1] {
    die { puts "0 0 $outline::die_width $outline::die_height" }
    core { puts [outline::core] }
  }
}
