namespace eval part_clock {}

# Latency from a partition's clock pin to its registers, from the slow view's min and max
# clock tree paths (rise), taken halfway and at the slew on the pin.
proc part_clock::latency_table {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {pin\("?clk"?\)\s*\x7b(.*?)\n    \x7d\n} $text -> body]} { error "part_clock.tcl: no pin clk in $lib" }
  set tables {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]+)\"\\)" $body -> template values]} {
      error "part_clock.tcl: no ${kind}_clock_tree_path on clk in $lib"
    }
    if {![regexp "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index]} {
      error "part_clock.tcl: no template $template in $lib"
    }
    dict set tables $kind [list [split $index ,] [split $values ,]]
  }
  return $tables
}

proc part_clock::lookup {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set k 0} {$k < $last - 1 && $slew > [lindex $index [expr {$k + 1}]]} {incr k} {}
  set x0 [lindex $index $k]
  set x1 [lindex $index [expr {$k + 1}]]
  set y0 [lindex $values $k]
  set y1 [lindex $values [expr {$k + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# For each partition: its pin's arrival, the latency behind it, and the mean arrival at the
# leaf and capture registers in its channel, at the slow corner.
proc part_clock::balance {lib} {
  set tables [latency_table $lib]
  set block [ord::get_db_block]
  set result {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ire_part"} continue
    set name [$inst getName]
    set pin [get_pins $name/clk]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    set latency [expr {([lookup [dict get $tables min] $slew] + [lookup [dict get $tables max] $slew]) / 2}]
    set group [$block findGroup ${name}_channel]
    if {$group eq "NULL"} { error "part_clock.tcl: no group ${name}_channel" }
    set sum 0.0
    set count 0
    foreach register [$group getInsts] {
      if {![[$register getMaster] isSequential]} continue
      set value [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
      if {$value eq ""} continue
      set sum [expr {$sum + $value}]
      incr count
    }
    set channel [expr {$sum / $count}]
    lappend result [list $name $arrival $latency $channel [expr {$arrival + $latency - $channel}]]
  }
  return $result
}

proc part_clock::report {lib} {
  puts "partition clock: pin arrival + latency inside - channel registers' mean arrival (ps, slow)"
  foreach entry [balance $lib] {
    lassign $entry name arrival latency channel error
    puts [format "  %s  %6.1f + %5.1f - %6.1f = %+5.1f" $name $arrival $latency $channel $error]
  }
}

# clock arrival at the registers of each region, slow corner
proc part_clock::regions {} {
  set block [ord::get_db_block]
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set value [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$value eq ""} continue
    set group [$inst getGroup]
    dict lappend arrivals [expr {$group eq "NULL" ? "other" : [$group getName]}] $value
  }
  puts "clock arrival at the registers by region (ps, slow): count, min, mean, max"
  dict for {name values} $arrivals {
    set values [lsort -real $values]
    puts [format "  %-16s %5d %6.1f %6.1f %6.1f" $name [llength $values] [lindex $values 0] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
  }
}
