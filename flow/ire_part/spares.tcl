source $::env(SPARE_PROCS_TCL)
set block [ord::get_db_block]

# The band in front of each row bank's pin edge is left to the hold buffers and the bank read
# path. The pin edge is the side of the bank that its signal pins lie on.
set band_width [spares::setting SPARE_PIN_BAND]
set facing_east {}
set facing_west {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [spares::setting SPARE_BANK_MASTER]} continue
  lassign [spares::box_um [$inst getBBox]] x0 y0 x1 y1
  set pins_west 1e9
  set pins_east -1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [spares::box_um [$iterm getBBox]] px0 py0 px1 py1
    set pins_west [expr {min($pins_west, $px0)}]
    set pins_east [expr {max($pins_east, $px1)}]
  }
  if {abs($pins_west - $x0) < 0.5} {
    spares::exclude [list [expr {$x0 - $band_width}] $y0 $x0 $y1]
    lappend facing_west $x0 $y0 $y1
  } elseif {abs($pins_east - $x1) < 0.5} {
    spares::exclude [list $x1 $y0 [expr {$x1 + $band_width}] $y1]
    lappend facing_east $x1 $y0 $y1
  } else {
    error "spares: the pins of [$inst getName] lie on neither its west nor its east edge"
  }
}
if {![llength $facing_east] || ![llength $facing_west]} { error "spares: no row banks that face each other" }

# the spine between the bank columns, named in the group table
set spine_west -1e9
set spine_east 1e9
set spine_south 1e9
set spine_north -1e9
foreach {x y0 y1} $facing_east {
  set spine_west [expr {max($spine_west, $x)}]
  set spine_south [expr {min($spine_south, $y0)}]
  set spine_north [expr {max($spine_north, $y1)}]
}
foreach {x y0 y1} $facing_west { set spine_east [expr {min($spine_east, $x)}] }
spares::exclude_blockages $block 0.0
spares::place $block [list rows [spares::box_um [$block getCoreArea]]] \
  [list spine [list $spine_west $spine_south $spine_east $spine_north]]
