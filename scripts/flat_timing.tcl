set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set instances {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
file mkdir $out_dir
set report [open $out_dir/report.txt w]
set passed 0
set failed 0

proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc verdict {ok} {
  if {$ok} { incr ::passed; return PASS }
  incr ::failed
  return FAIL
}

proc finish {} {
  note "$::passed passed, $::failed failed"
  close $::report
  exit [expr {$::failed ? 1 : 0}]
}

proc spef_design {path} {
  set file [open $path]
  set design ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> design]} break
    if {[string match "\*D_NET*" $line]} break
  }
  close $file
  return $design
}

# inputs
note "flat timing, mode $mode, corner $corner"
note "top:       $::env(FLAT_TOP_STAGE), $::env(FLAT_TOP_NETLIST)"
note "top SPEF:  $::env(FLAT_TOP_SPEF)"
note "partition: $::env(FLAT_PART_STAGE), $::env(FLAT_PART_NETLIST)"
note "partition SPEF: $::env(FLAT_PART_SPEF)"
note "SDC:       $::env(FLAT_SDC)"
note "budgets:   $::env(FLAT_BUDGETS)"
set missing 0
foreach path [list {*}$::env(FLAT_LIBERTY) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF) $::env(FLAT_SDC) $::env(FLAT_BUDGETS)] {
  if {![file readable $path]} {
    note "FAIL missing input $path"
    verdict 0
    set missing 1
  }
}
if {$missing} finish
foreach {path design} [list $::env(FLAT_TOP_SPEF) ire_top $::env(FLAT_PART_SPEF) ire_part] {
  set found [spef_design $path]
  if {$found ne $design} {
    note "FAIL $path is a SPEF of design '$found', expected $design"
    verdict 0
    set missing 1
  }
}
if {$missing} finish

# design
foreach lib $::env(FLAT_LIBERTY) { read_liberty $lib }
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design ire_top]} {
  note "FAIL link_design ire_top"
  verdict 0
  finish
}
foreach instance $instances {
  if {[get_cells -quiet $instance] eq "" || [get_property [get_cells $instance] ref_name] ne "ire_part"} {
    note "FAIL $instance is not an ire_part in the top's netlist"
    verdict 0
    finish
  }
}

# every cell but the physical-only ones needs its Liberty, or it is linked as an empty box
set refs [dict create]
foreach cell [get_cells -hierarchical *] { dict set refs [get_property $cell ref_name] 1 }
foreach ref [dict keys $refs] {
  if {$ref eq "ire_part" || [regexp {^(TAPCELL|FILLER|DECAP)} $ref]} continue
  if {[get_lib_cells -quiet */$ref] eq ""} {
    note "FAIL no Liberty for cell $ref"
    verdict 0
  }
}
if {$failed} finish

# parasitics, the partition's once for each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances { read_spef -path $instance $::env(FLAT_PART_SPEF) }

# A SPEF that belongs to another layout leaves most drivers of its scope bare. Unloaded
# outputs and tie cells stay bare in a good one, which is well under 1 % of the cells.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare [dict create]
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  # spare cells drive nothing by design, so their open outputs do not count
  if {[regexp {(^|/)spare_g[0-9]+_[^/]*/[^/]+$} $name]} continue
  set scope [expr {[regexp {^(u_part[0-7])/} $name -> instance] ? $instance : "top"}]
  dict incr bare $scope
}
set top_cells [llength [get_cells *]]
foreach scope [list top {*}$instances] {
  set count [expr {[dict exists $bare $scope] ? [dict get $bare $scope] : 0}]
  set cells [expr {$scope eq "top" ? $top_cells : [llength [get_cells $scope/*]]}]
  set ok [expr {$count < 0.01 * $cells}]
  note [format "parasitics %-8s %6d drivers without parasitics among %6d cells  %s" $scope $count $cells [verdict $ok]]
}
if {$failed} finish

# constraints of the mode; the partitions' SRAMs keep the derate of their typical-only view
set ::clock_tree_built $::env(FLAT_CLOCK_TREE)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set period [get_property [get_clocks clk] period]

# port budgets of the mode, from the table that scripts/port_budgets.tcl writes
# from the partition's constraints: {outside uncertainty} for each port
proc csv_fields {line} {
  set fields {}
  set field ""
  set quoted 0
  foreach char [split $line ""] {
    if {$char eq "\"" } {
      set quoted [expr {!$quoted}]
    } elseif {$char eq "," && !$quoted} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  lappend fields $field
}

set budget_of [dict create]
set file [open $::env(FLAT_BUDGETS)]
gets $file
set header [csv_fields [gets $file]]
while {[gets $file line] >= 0} {
  set row [dict create {*}[concat {*}[lmap name $header value [csv_fields $line] { list $name $value }]]]
  if {[dict get $row mode] ne $mode || [dict get $row outside_ps] eq ""} continue
  set name [dict get $row port]
  set bits [list $name]
  if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> bus high low]} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$bus\[$bit\]" }
  }
  if {abs([dict get $row period_ps] - $period) > 0.05} {
    note "FAIL budget table has a period of [dict get $row period_ps] ps for $name in mode $mode, the top's clk has $period ps"
    verdict 0
    finish
  }
  if {[dict get $row setup_uncertainty_ps] eq ""} {
    note "FAIL budget table gives no setup uncertainty for $name in mode $mode"
    verdict 0
    finish
  }
  foreach bit $bits { dict set budget_of $bit [list [dict get $row outside_ps] [dict get $row setup_uncertainty_ps]] }
}
close $file

# slack
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt
set setup [worst_slack -max]
set hold [worst_slack -min]
note ""
note [format "setup worst slack %8.1f ps, TNS %10.1f ps  %s" $setup [total_negative_slack -max] [verdict [expr {$setup >= 0}]]]
note [format "hold  worst slack %8.1f ps, TNS %10.1f ps  %s" $hold [total_negative_slack -min] [verdict [expr {$hold >= 0}]]]

# leaf pins of each port's net inside the instance: the port buffers beside the pin field
set ports [lsort -dictionary [lmap pin [get_pins u_part0/*] { if {[get_name $pin] eq "clk"} continue; get_name $pin }]]
foreach instance $instances {
  foreach port $ports {
    set direction [get_property [get_pins $instance/$port] direction]
    set leaves {}
    set net [get_nets -quiet $instance/$port]
    if {$net ne ""} {
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin is_hierarchical] || ![string match $instance/* [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq $direction} { lappend leaves $pin }
      }
    }
    set port_leaves($instance,$port) $leaves
  }
}
foreach port $ports {
  if {![dict exists $budget_of $port]} {
    note "FAIL the budget table has no budget for port $port in mode $mode"
    verdict 0
  }
}
if {$failed} finish

# worst paths across the partition boundary, searched to the registers that the port
# buffers feed. This comes before any query of pin timing, because OpenSTA crashed in
# find_timing_paths after those on this design.
set into {}
set out_of {}
foreach key [array names port_leaves] {
  foreach pin $port_leaves($key) {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      if {[get_full_name $end] eq [get_full_name $pin]} continue
      if {[get_property $pin direction] eq "input"} { lappend into $end } else { lappend out_of $end }
    }
  }
}
note ""
note "worst paths across the partition boundary"
foreach label {into "out of"} ends [list $into $out_of] {
  foreach check {setup hold} side {max min} {
    set file $out_dir/boundary_[lindex $label end]_$check.rpt
    report_checks -to $ends -path_delay $side -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $file
    foreach path [find_timing_paths -to $ends -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set start_level [expr {[regexp {^(u_part[0-7])/} $start -> scope] ? $scope : "top"}]
      set end_level [expr {[regexp {^(u_part[0-7])/} $end -> scope] ? $scope : "top"}]
      set crosses [expr {$start_level ne $end_level ? "" : " (stays on one level)"}]
      note [format "  %-6s %-5s %8.1f ps  %s -> %s%s" $label $check [get_property $path slack] $start $end $crosses]
    }
  }
}

# mean clock arrival at each instance's registers, the SRAMs left out
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
  expr {($early + $late) / 2.0}
}

set clock_pins [all_registers -rise_clock clk -edge_triggered -clock_pins]
note ""
note "mean clock arrival at the partition's registers (rising edge, midway between early and late)"
foreach instance $instances {
  set sum 0.0
  set count 0
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    if {![string match $instance/* $name]} continue
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set time [latency $pin]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  if {!$count} {
    note "FAIL $instance has no clocked register"
    verdict 0
    finish
  }
  set mean($instance) [expr {$sum / $count}]
  note [format "  %-8s %7.1f ps over %d registers" $instance $mean($instance) $count]
}

# clock latency from the top's clock ports, over the top's own registers and each instance's;
# the top's own analysis counts its port budgets from the mean over its registers
set latency_table [open $out_dir/clocks.csv w]
puts $latency_table "mode,corner,clock,scope,registers,mean_ps,min_ps,max_ps"
foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set times [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set time [latency $pin]
    if {$time eq ""} continue
    set scope [expr {[regexp {^(u_part[0-7])/} [get_full_name $pin] -> instance] ? $instance : "top"}]
    dict lappend times $scope $time
  }
  foreach scope [lsort -dictionary [dict keys $times]] {
    set values [dict get $times $scope]
    puts $latency_table [format "%s,%s,%s,%s,%d,%.1f,%.1f,%.1f" $mode $corner $clock $scope [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
close $latency_table

# ports that have no path in this mode by design
set unbudgeted [dict create part_id "tied at the top"]
if {$mode eq "func"} {
  dict set unbudgeted scan_en "held at 0 by case analysis"
  dict set unbudgeted test_mode "held at 0 by case analysis"
  dict set unbudgeted scan_in "scan path, timed in mode shift"
  dict set unbudgeted scan_out "constant 0 in this mode"
} else {
  dict set unbudgeted test_mode "held at 1 by case analysis"
}

proc worst_arrival {pin} {
  set worst ""
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if {![string is double -strict $time] || $time < -1e20 || $time > 1e20} continue
    if {$worst eq "" || $time > $worst} { set worst $time }
  }
  return $worst
}

proc worst_required {pin} {
  set worst ""
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {![string is double -strict $time] || ![string is double -strict $slack]} continue
    if {abs($time) > 1e20 || abs($slack) > 1e20} continue
    set required [expr {$time + $slack}]
    if {$worst eq "" || $required < $worst} { set worst $required }
  }
  return $worst
}

# partition ports against their budget
# input: latest arrival at the pin, from the instance's mean clock arrival, at most the
#   input delay of the partition's constraints
# output: from the pin to the top's capture register, setup included and less the capture
#   clock's lead over the instance's mean, at most the output delay, which is T - uncertainty -
#   (required time at the pin - mean); ready is the arrival at the pin from the same mean
# Both are taken at the leaf pin of the port buffer next to the partition's pin.
set port_table [open $out_dir/ports.csv w]
puts $port_table "mode,corner,instance,port,direction,clock_mean_ps,arrival_ps,required_ps,budget_ps,slack_ps,status"
foreach instance $instances {
  foreach port $ports {
    set bus [regsub {\[\d+\]$} $port ""]
    set direction [get_property [get_pins $instance/$port] direction]
    set leaves $port_leaves($instance,$port)
    lassign [dict get $budget_of $port] outside setup_uncertainty
    set used ""
    set ready ""
    set required_at ""
    foreach pin $leaves {
      if {$direction eq "input"} {
        set arrival [worst_arrival $pin]
        if {$arrival eq ""} continue
        set value [expr {$arrival - $mean($instance)}]
        if {$used eq "" || $value > $used} { set used $value }
      } else {
        set required [worst_required $pin]
        set arrival [worst_arrival $pin]
        set loads [lmap end [get_fanout -from $pin -endpoints_only -flat] { get_full_name $end }]
        if {$arrival ne "" && $required eq "" && $loads in [list {} [list [get_full_name $pin]]]} {
          set unloaded($instance,$port) 1
        }
        if {$required eq "" || $arrival eq ""} continue
        set value [expr {$period - $setup_uncertainty - ($required - $mean($instance))}]
        if {$used eq "" || $value > $used} {
          set used $value
          set ready [expr {$arrival - $mean($instance)}]
          set required_at [expr {$required - $mean($instance)}]
        }
      }
    }
    set margin [expr {$used eq "" ? "" : $outside - $used}]
    set key [list $instance $bus]
    if {![info exists worst($key)]} { set worst($key) [list $port "" "" $direction 0 ""] }
    lassign $worst($key) worst_port worst_used worst_ready worst_direction count worst_margin
    if {$used ne "" && ($worst_margin eq "" || $margin < $worst_margin)} {
      set worst($key) [list $port $used $ready $direction $count $margin]
    }
    lset worst($key) 4 [incr count]

    # every port, for the hand-off tables: times after the instance's mean clock arrival
    if {$used eq ""} {
      if {[dict exists $unbudgeted $bus]} {
        set status "none ([dict get $unbudgeted $bus])"
      } elseif {[info exists unloaded($instance,$port)]} {
        set status "none (no load at the top)"
      } else {
        set status "no timed path"
      }
    } elseif {[dict exists $unbudgeted $bus]} {
      set status "not judged ([dict get $unbudgeted $bus])"
    } else {
      set status [expr {$margin >= 0 ? "within" : "over"}]
    }
    if {$direction eq "input"} {
      set times [list [expr {$used eq "" ? "" : [format %.1f $used]}] "" [format %.1f $outside]]
    } else {
      set times [list [expr {$ready eq "" ? "" : [format %.1f $ready]}] \
        [expr {$required_at eq "" ? "" : [format %.1f $required_at]}] \
        [format %.1f [expr {$period - $setup_uncertainty - $outside}]]]
    }
    puts $port_table [join [list $mode $corner $instance $port $direction [format %.1f $mean($instance)] {*}$times \
      [expr {$margin eq "" ? "" : [format %.1f $margin]}] "\"$status\""] ,]
  }
}
close $port_table

note ""
note [format "partition ports against the budgets of the table (period %.0f ps); every port in %s" $period $out_dir/ports.csv]
note "input: latest arrival at the pin after the instance's mean clock arrival"
note "output: pin to the top's capture register, setup included, after the capture clock's lead over the mean"
note [format "%-8s %-12s %-3s %4s  %-16s %9s %9s %9s %9s  %s" instance bus dir bits "worst port" budget used margin ready status]
set buses [lsort -unique [lmap port $ports { regsub {\[\d+\]$} $port "" }]]
foreach instance $instances {
  foreach bus $buses {
    lassign $worst([list $instance $bus]) port used ready direction count margin
    set outside [lindex [dict get $budget_of $port] 0]
    set short [expr {$direction eq "input" ? "in" : "out"}]
    if {$used eq ""} {
      if {[dict exists $unbudgeted $bus]} {
        set status "none ([dict get $unbudgeted $bus])"
      } elseif {[info exists unloaded($instance,$port)]} {
        set status "none (no load at the top)"
      } else {
        set status "[verdict 0] (no timed path)"
      }
      note [format "%-8s %-12s %-3s %4d  %-16s %9.1f %9s %9s %9s  %s" $instance $bus $short $count $port $outside - - - $status]
      continue
    }
    set ready_text [expr {$ready eq "" ? "-" : [format %.1f $ready]}]
    if {[dict exists $unbudgeted $bus]} {
      set status "none ([dict get $unbudgeted $bus], timed all the same)"
    } else {
      set status [verdict [expr {$margin >= 0}]]
    }
    note [format "%-8s %-12s %-3s %4d  %-16s %9.1f %9.1f %9.1f %9s  %s" $instance $bus $short $count $port $outside $used $margin $ready_text $status]
  }
}

# broadcast: register stages from the port registers of s_axis_in_tdata to each instance
proc next_registers {cells} {
  set found {}
  foreach cell $cells {
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    foreach end [get_fanout -from $pins -endpoints_only -flat] {
      if {[get_name $end] ne "D"} continue
      lappend found [get_full_name [get_cells -of_objects $end]]
    }
  }
  lsort -unique $found
}

note ""
note "broadcast from s_axis_in_tdata"
set first {}
foreach end [get_fanout -from [get_ports {s_axis_in_tdata[*]}] -endpoints_only -flat] {
  if {[get_name $end] eq "D"} { lappend first [get_full_name [get_cells -of_objects $end]] }
}
set first [lsort -unique $first]
foreach name $first { set level($name) 0; set parent($name) "" }
set frontier $first
for {set stage 1} {$stage <= 6 && [llength $frontier]} {incr stage} {
  set next {}
  foreach name $frontier {
    if {[regexp {^u_part[0-7]/} $name]} continue
    foreach reached [next_registers [get_cells $name]] {
      if {[info exists level($reached)]} continue
      set level($reached) $stage
      set parent($reached) $name
      lappend next $reached
    }
  }
  set frontier $next
}
set stages {}
foreach instance $instances {
  set reached [lsort [lmap name [array names level $instance/*] { list $level($name) $name }]]
  if {![llength $reached]} {
    note "  $instance: no register reached within 6 stages  [verdict 0]"
    continue
  }
  set depth [lindex [lsort -integer -index 0 $reached] 0 0]
  set input_registers [lmap item $reached { if {[lindex $item 0] == $depth} { lindex $item 1 } else continue }]
  set chain [lindex $input_registers 0]
  while {$parent([lindex $chain 0]) ne ""} { set chain [linsert $chain 0 $parent([lindex $chain 0])] }
  lappend stages $depth
  set input_count($instance) [llength $input_registers]
  note [format "  %-8s %d cycles from the port register, %d from the port (%d input registers), e.g. %s" \
    $instance $depth [expr {$depth + 1}] [llength $input_registers] [join $chain " > "]]
  set inputs_of($instance) $input_registers
}
if {[llength $stages] == [llength $instances]} {
  set equal [expr {[llength [lsort -unique $stages]] == 1}]
  set cycles [expr {[tcl::mathfunc::max {*}$stages] + 1}]
  note [format "  latency equal for all eight: %s  %s" [expr {$equal ? "yes" : "no"}] [verdict $equal]]
  note [format "  at most 4 cycles from the port: %d  %s" $cycles [verdict [expr {$cycles <= 4}]]]
}

# clock skew from each leaf register to the input registers it feeds: capture minus launch
note ""
note "clock skew, leaf register to the partition input registers it feeds (capture minus launch, midway latencies)"
note [format "  %-8s %6s %9s %9s %9s %9s %9s" instance pairs leaf input "skew min" "skew mean" "skew max"]
foreach instance $instances {
  set leaves {}
  foreach port $ports {
    if {![regexp {^(rst_n|bcast_)} $port]} continue
    foreach pin $port_leaves($instance,$port) {
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        lappend leaves [get_full_name [get_cells -of_objects $start]]
      }
    }
  }
  set skews {}
  set launch {}
  set capture {}
  foreach leaf [lsort -unique $leaves] {
    set leaf_clock [get_pins -quiet $leaf/CLK]
    if {$leaf_clock eq ""} continue
    set from [latency $leaf_clock]
    foreach end [get_fanout -from [get_pins -of_objects [get_cells $leaf] -filter "direction == output"] -endpoints_only -flat] {
      set cell [get_full_name [get_cells -of_objects $end]]
      if {![string match $instance/* $cell]} continue
      set to [latency [get_pins $cell/CLK]]
      if {$from eq "" || $to eq ""} continue
      lappend skews [expr {$to - $from}]
      lappend launch $from
      lappend capture $to
    }
  }
  if {![llength $skews]} {
    note "  $instance: no leaf-to-input register pair found  [verdict 0]"
    continue
  }
  set mean_of {{values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }}
  note [format "  %-8s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $instance [llength $skews] \
    [apply $mean_of $launch] [apply $mean_of $capture] [tcl::mathfunc::min {*}$skews] [apply $mean_of $skews] [tcl::mathfunc::max {*}$skews]]
}

note ""
finish
