source $::env(SPARE_PROCS_TCL)
set block [ord::get_db_block]

# The top's registers sit in the placement regions: the centre slot, the edge strips and the
# channels beside the partitions' pin fields. The keep-out and its margin are a placement
# blockage, which no group touches.
set areas {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend areas [$region getName] [spares::box_um $box]
  }
}
if {![llength $areas]} { error "spares: the top has no placement regions" }
spares::exclude_blockages $block 0.0
spares::place $block $areas
