read_db $::env(CASE_IN_ODB)
set block [ord::get_db_block]
set case $::env(CASE)
set reach $::env(CASE_REACH)

proc centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

set groups [dict create]
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^spare_g([0-9]+)_} [$inst getName] -> number]} {
    dict lappend groups $number $inst
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend registers $inst
  }
}
if {![dict size $groups]} { error "no spare groups in $::env(CASE_IN_ODB)" }

switch $case {
  group_removed {
    # the group that is the only one within reach of the most registers
    set centres [dict create]
    dict for {number members} $groups {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $members {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      dict set centres $number [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    set alone [dict create]
    foreach register $registers {
      lassign [centre $register] x y
      set within {}
      dict for {number point} $centres {
        if {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) <= $reach} { lappend within $number }
      }
      if {[llength $within] == 1} { dict incr alone [lindex $within 0] }
    }
    if {![dict size $alone]} { error "every register has two groups within reach, so no removal breaks the rule" }
    set victim [lindex [lsort -stride 2 -index 1 -integer -decreasing $alone] 0]
    puts "case: group g$victim removed, the only one within $reach um of [dict get $alone $victim] registers"
    foreach inst [dict get $groups $victim] { $inst setDoNotTouch 0 }
    foreach kind {lo hi} {
      set net [$block findNet spare_g${victim}_$kind]
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
    foreach inst [dict get $groups $victim] { odb::dbInst_destroy $inst }
    set file [open $::env(CASE_IN_GROUPS)]
    set lines [lsearch -all -inline -not -regexp [split [string trimright [read $file]] \n] "^g$victim "]
    close $file
  }
  input_connected -
  output_connected {
    # a spare of the first group taken onto the net of the register nearest to it
    set spare [$block findInst spare_g01_nand2_1]
    if {$spare eq "NULL"} { error "no spare_g01_nand2_1" }
    lassign [centre $spare] x y
    set nearest ""
    set best 1e9
    foreach register $registers {
      lassign [centre $register] rx ry
      set distance [expr {abs($x - $rx) + abs($y - $ry)}]
      if {$distance < $best && [[$register findITerm D] getNet] ne "NULL"} {
        set best $distance
        set nearest $register
      }
    }
    set data [$nearest findITerm D]
    # dont_touch is lifted for the edit and set again, so that only the connection is wrong
    set tie [$block findNet spare_g01_hi]
    $spare setDoNotTouch 0
    $tie setDoNotTouch 0
    if {$case eq "input_connected"} {
      set pin [$spare findITerm A]
      $pin disconnect
      $pin connect [$data getNet]
      puts "case: spare_g01_nand2_1/A moved onto [[$data getNet] getName]"
    } else {
      set net [odb::dbNet_create $block case_spare_output]
      $data disconnect
      $data connect $net
      [$spare findITerm Y] connect $net
      puts "case: spare_g01_nand2_1/Y drives [$nearest getName]/D"
    }
    $spare setDoNotTouch 1
    $tie setDoNotTouch 1
    set file [open $::env(CASE_IN_GROUPS)]
    set lines [split [string trimright [read $file]] \n]
    close $file
  }
  default { error "unknown case $case" }
}

write_db $::env(CASE_OUT_ODB)
set file [open $::env(CASE_OUT_GROUPS) w]
puts $file [join $lines \n]
close $file
