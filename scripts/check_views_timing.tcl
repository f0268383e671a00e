# one timing session of check_views.py; every result is a line of VIEWS_OUT, and "done" ends it
set role $::env(VIEWS_ROLE)
set out [open $::env(VIEWS_OUT) w]
proc emit {args} {
  puts $::out [join $args]
  flush $::out
}
proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }

foreach path $::env(VIEWS_LIBERTY) {
  read_liberty $path
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

# port list of the linked design, or of the view's instance in the wrapper
if {$role eq "liberty"} {
  foreach pin [get_pins u_view/*] {
    emit port [get_property $pin lib_pin_name] [get_property $pin direction]
  }
} else {
  foreach port [get_ports *] {
    emit port [get_full_name $port] [get_property $port direction]
  }
}

if {$role ne "liberty"} {
  puts "@@ spef begin"
  read_spef $::env(VIEWS_SPEF)
  puts "@@ spef end"
  emit cells [llength [get_cells *]]
  puts "@@ annotation begin"
  report_parasitic_annotation -report_unannotated
  puts "@@ annotation end"
}

puts "@@ sdc begin"
if {$role eq "liberty"} {
  foreach {clock period} $::env(VIEWS_CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  foreach command [split $::env(VIEWS_DERATES) \;] {
    eval $command
  }
} else {
  read_sdc $::env(VIEWS_SDC)
}
puts "@@ sdc end"

# mode slack over all paths, with the constraints as they stand
if {$role eq "sdc"} {
  set_propagated_clock [all_clocks]
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      emit slack $side [ps [[lindex $ends 0] slack]]
    } else {
      emit slack $side none
    }
  }
  emit done
  exit
}

# the views' conditions: clocks from the ports without source latency, each port alone
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
if {$role eq "layout"} {
  foreach clock [all_clocks] {
    emit clock [get_name $clock] [get_property $clock period]
  }
}
set inputs {}
set outputs {}
foreach pair $::env(VIEWS_PORTS) {
  lassign [split $pair :] name clock
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    emit missing $name
  } elseif {[get_property $port direction] eq "input"} {
    lappend inputs $name $clock
  } else {
    lappend outputs $name $clock
  }
}

# external loads of the outputs in fF, PORT:LOAD,LOAD...
set loads {}
foreach entry $::env(VIEWS_LOADS) {
  regexp {^(.*):([^:]*)$} $entry -> name values
  dict set loads $name [split $values ,]
}

# setup and hold at inputs, as the timing model counts them
foreach {name clock} $inputs {
  set port [get_ports $name]
  set_input_delay 0 -clock $clock $port
  foreach side {max min} kind {setup hold} {
    set found 0
    foreach end [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
      if {![$end is_check] || [get_name [$end target_clk]] ne $clock} continue
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      set margin [$end margin]
      if {$side eq "max"} {
        set value [expr {$arrival - $latency + $margin}]
      } else {
        set value [expr {$latency - $arrival + $margin}]
      }
      emit measure $name $clock $kind - [ps $value] [get_full_name [[$end vertex] pin]]
      set found 1
      break
    }
    if {!$found} { emit measure $name $clock $kind - none }
  }
}

# clock to output from the registers of the port's clock alone, at each of its loads
if {[llength $outputs]} {
  set_false_path -from [all_inputs -no_clocks]
}
foreach {name clock} $outputs {
  set port [get_ports $name]
  set_output_delay 0 -clock $clock $port
  if {![dict exists $loads $name]} {
    emit measure $name $clock c2o_max none none
    emit measure $name $clock c2o_min none none
    continue
  }
  set net [[[sta::find_pin $name] term] net]
  foreach load [dict get $loads $name] {
    set_load -pin_load $load $port
    foreach side {max min} kind {c2o_max c2o_min} {
      set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        emit measure $name $clock $kind $load [ps [[lindex $ends 0] data_arrival_time]]
      } else {
        emit measure $name $clock $kind $load none
      }
    }
    emit total $name $load [format %.4f [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]]
  }
}
emit done
