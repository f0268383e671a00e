source [file join [file dirname [info script]] router_settings.tcl]

source [file join [file dirname [info script]] outline.tcl]
outline::from_database

# rst_n clears the east strip's reset synchronizer asynchronously, and through it
# m_axis_out_tvalid, within 491 ps of a pin on the west edge. Repair buffers that wire in
# short steps as if it ran on M2 and M3, about three times too slow for the M6 and M7 it takes
# over the partitions, so the trunk to the east is built here from one strong buffer in each
# strip and channel it crosses, and kept out of later repairs.
set block [ord::get_db_block]
set port [$block findBTerm rst_n]

proc outline::buffers_after {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst {*}[buffers_after [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set placed [lmap inst [outline::buffers_after [$port getNet]] { $inst getName }]
if {[llength $placed]} { remove_buffers {*}$placed }

# the east loads, in the east strip
lassign [outline::core] core_x0 core_y0 core_x1 core_y1
set strip_width [expr {$outline::channel_x - $outline::halo - $core_x0}]
set east_edge [ord::microns_to_dbu [expr {$core_x1 - $strip_width}]]
set loads {}
foreach iterm [[$port getNet] getITerms] {
  if {[[[$iterm getInst] getBBox] xMin] >= $east_edge} {
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
if {![llength $loads]} { error "rst_n reaches no cell in the east strip" }

# from the east strip back to the west strip, level with the pin
lassign [outline::slot_box 1 1] centre_x0 centre_y0 centre_x1 centre_y1
set y [ord::dbu_to_microns [[$port getBBox] yCenter]]
set trunk {}
foreach x [list [expr {$core_x1 - $strip_width / 2}] [expr {$centre_x1 + $outline::channel_x / 2}] \
                [expr {$centre_x0 - $outline::channel_x / 2}] [expr {$core_x0 + $strip_width / 2}]] {
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $loads -location [list $x $y] \
    -buffer_name reset_trunk -net_name reset_trunk]
  lappend trunk $buffer
  set loads [get_pins -of_objects $buffer -filter "direction == input"]
}
foreach buffer $trunk {
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
}
puts "reset_trunk.tcl: [llength $placed] buffers of rst_n removed, [llength $trunk] placed at y [format %.2f $y]"
