#!/usr/bin/env tclsh
# usage: tclsh port_budgets.tcl (-lef LEF -macro NAME | -def DEF) -mode NAME SDC [-mode NAME SDC ...]
#   [-free PATTERN REASON ...] -o CSV

proc fail {text} {
  puts stderr "port_budgets: $text"
  exit 1
}

set lef ""
set def ""
set macro ire_part
set modes {}
set free {}
set output ""
while {[llength $argv]} {
  set argv [lassign $argv option]
  switch -- $option {
    -lef { set argv [lassign $argv lef] }
    -def { set argv [lassign $argv def] }
    -macro { set argv [lassign $argv macro] }
    -mode { set argv [lassign $argv name sdc]; lappend modes $name $sdc }
    -free { set argv [lassign $argv pattern reason]; lappend free $pattern $reason }
    -o { set argv [lassign $argv output] }
    default { fail "unknown option $option" }
  }
}
if {($lef eq "") == ($def eq "") || $output eq "" || ![llength $modes]} { fail "usage: -lef LEF | -def DEF, -mode NAME SDC ... -o CSV" }

# ports of the macro's abstract, or of the layout
set source [expr {$lef ne "" ? $lef : $def}]
if {[catch {open $source} file]} { fail "cannot read $source" }
# of a DEF only the header and the pins are kept
set text ""
set keep 1
while {[gets $file line] >= 0} {
  if {$def ne ""} {
    if {[regexp {^(COMPONENTS|NETS|SPECIALNETS|ROW|TRACKS|GCELLGRID|VIAS|BLOCKAGES)\M} $line]} { set keep 0 }
    if {[string match "PINS *" $line]} { set keep 1 }
  }
  if {$keep} { append text $line \n }
  if {$def ne "" && [string match "END PINS*" $line]} break
}
close $file
set ports {}
if {$def ne ""} {
  if {![regexp {\nDESIGN\s+(\S+)\s*;} $text -> macro]} { fail "$def names no design" }
  set start [string first "\nPINS " $text]
  set end [string first "\nEND PINS" $text]
  if {$start < 0 || $end < $start} { fail "$def has no pins" }
  set body [string range $text $start $end]
  regsub -all {\n\s*- } $body \x01 body
  foreach entry [lrange [split $body \x01] 1 end] {
    set name [lindex [split [string trim $entry]] 0]
    if {![regexp {\+ DIRECTION (\w+)} $entry -> direction]} { fail "pin $name of $def has no direction" }
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
    dict set ports $name [string tolower $direction]
  }
  set body ""
} elseif {![regexp "MACRO\\s+$macro\\s(.*?)\\nEND\\s+$macro" $text -> body]} {
  fail "$lef has no macro $macro"
}
set pin ""
foreach line [split $body \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    set direction ""
    set use SIGNAL
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> direction]} {
  } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $pin} {
    if {$direction eq ""} { fail "pin $pin of $lef has no direction" }
    if {$use ni {POWER GROUND}} { dict set ports $pin [string tolower $direction] }
    set pin ""
  }
}
if {![dict size $ports]} { fail "$source lists no signal pins of $macro" }

# sdc commands record into these, one mode at a time
proc pattern_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set matched [lsearch -all -inline -glob [dict keys $::ports] $glob]
    if {![llength $matched]} { error "get_ports $pattern matches no pin of the abstract" }
    lappend found {*}$matched
  }
  return $found
}

proc options {spec words} {
  set found [dict create]
  set rest {}
  while {[llength $words]} {
    set words [lassign $words word]
    if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
      set name [string range $word 1 end]
      if {![dict exists $spec $name]} { error "option $word is not understood" }
      if {[dict get $spec $name]} {
        set words [lassign $words value]
        dict set found $name $value
      } else {
        dict set found $name 1
      }
    } else {
      lappend rest $word
    }
  }
  list $found $rest
}

proc sdc_create_clock {args} {
  lassign [options {name 1 period 1 waveform 1 add 0} $args] found rest
  set name [dict get $found name]
  dict set ::clocks $name period [dict get $found period]
  foreach port [lindex $rest 0] { dict set ::clock_ports $port $name }
}

proc sdc_set_clock_uncertainty {args} {
  lassign [options {setup 0 hold 0} $args] found rest
  lassign $rest value clocks
  foreach clock $clocks {
    if {[dict exists $found setup] || ![dict exists $found hold]} { dict set ::clocks $clock setup_uncertainty $value }
  }
}

proc sdc_port_delay {kind args} {
  lassign [options {clock 1 max 0 min 0 add_delay 0 reference_pin 1 clock_fall 0 rise 0 fall 0 network_latency_included 0 source_latency_included 0} $args] found rest
  lassign $rest value targets
  if {![dict exists $found clock]} { error "set_${kind}_delay without -clock" }
  set reference [expr {[dict exists $found reference_pin] && [dict get $found reference_pin] eq "mean_arrival"
                       ? "mean arrival at the registers" : "clock edge"}]
  set sides [expr {[dict exists $found max] || [dict exists $found min] ? {} : {max min}}]
  foreach side {max min} { if {[dict exists $found $side]} { lappend sides $side } }
  foreach port $targets {
    foreach side $sides {
      set entry [list $kind [dict get $found clock] $value $reference]
      if {[dict exists $found add_delay] && [dict exists $::delays $port $side]} {
        dict set ::delays $port $side [concat [dict get $::delays $port $side] [list $entry]]
      } else {
        dict set ::delays $port $side [list $entry]
      }
    }
  }
}

proc sdc_set_case_analysis {value targets} {
  foreach port $targets { dict set ::cases $port $value }
}

proc sdc_all_ports {direction} {
  lmap port [dict keys $::ports] { if {[dict get $::ports $port] ne $direction} continue; set port }
}

proc sdc_set_max_delay {args} {
  lassign [options {from 1 to 1 through 1 ignore_clock_latency 0 rise 0 fall 0} $args] found rest
  if {![dict exists $found from]} return
  set target [expr {[dict exists $found to] ? " to [join [dict get $found to] {, }]" : ""}]
  foreach port [dict get $found from] {
    if {![dict exists $::ports $port]} continue
    dict lappend ::bounds $port "at most [lindex $rest 0] ps$target"
  }
}

proc sdc_at_mean_arrival {clock} {
  list -clock $clock -reference_pin mean_arrival
}

proc sdc_ignore {args} {}

proc read_mode {mode sdc} {
  set ::clocks [dict create]
  set ::clock_ports [dict create]
  set ::delays [dict create]
  set ::cases [dict create]
  set ::bounds [dict create]
  set child [interp create]
  interp eval $child { rename source real_source }
  $child alias source apply {{child folder path} {
    # the sign-off helper measures the clock's mean arrival in a layout; the table only names it
    if {[file dirname [file normalize $path]] ne $folder} return
    interp eval $child [list real_source $path]
  }} $child [file dirname [file normalize $sdc]]
  foreach command {create_clock set_clock_uncertainty set_case_analysis at_mean_arrival} {
    $child alias $command sdc_$command
  }
  $child alias set_input_delay sdc_port_delay input
  $child alias set_output_delay sdc_port_delay output
  $child alias get_ports pattern_ports
  $child alias all_inputs sdc_all_ports input
  $child alias all_outputs sdc_all_ports output
  $child alias all_clocks apply {{} { dict keys $::clocks }}
  $child alias set_max_delay sdc_set_max_delay
  foreach command {get_clocks get_lib_cells current_design} { $child alias $command apply {{args} { lindex $args end }} }
  foreach command {set_timing_derate set_driving_cell set_load set_max_transition set_input_transition set_false_path} {
    $child alias $command sdc_ignore
  }
  if {[catch {interp eval $child [list real_source $sdc]} message]} { fail "$sdc: $message" }
  interp delete $child
  dict create clocks $::clocks clock_ports $::clock_ports delays $::delays cases $::cases bounds $::bounds
}

# one record a port and mode
set records {}
foreach {mode sdc} $modes {
  set read [read_mode $mode $sdc]
  dict with read {}
  foreach port [dict keys $ports] {
    set direction [dict get $ports $port]
    set record [dict create direction $direction clock "" period "" outside "" minimum "" uncertainty "" reference "" note ""]
    if {[dict exists $clock_ports $port]} {
      set clock [dict get $clock_ports $port]
      set period [dict get $clocks $clock period]
      dict set record clock $clock
      dict set record period $period
      dict set record note "clock, period $period ps"
    } elseif {[dict exists $delays $port max]} {
      # a port timed against several clocks needs the same delay and period for each
      set entries [dict get $delays $port max]
      set names {}
      foreach entry $entries {
        lassign $entry kind clock value reference
        if {$kind ne [expr {$direction eq "output" ? "output" : "input"}]} { fail "$sdc: $direction port $port has an $kind delay" }
        if {![dict exists $clocks $clock]} { fail "$sdc: $port refers to clock $clock, which the mode does not create" }
        if {[llength $names] && ($value != [dict get $record outside] || [dict get $clocks $clock period] != [dict get $record period])} {
          fail "$sdc: $port has different budgets against its clocks, which one row cannot show"
        }
        lappend names $clock
        dict set record period [dict get $clocks $clock period]
        dict set record outside $value
        dict set record reference $reference
        if {[dict exists $clocks $clock setup_uncertainty]} { dict set record uncertainty [dict get $clocks $clock setup_uncertainty] }
      }
      dict set record clock [join $names " "]
      if {[dict exists $delays $port min]} { dict set record minimum [lindex [dict get $delays $port min] 0 2] }
    }
    if {[dict exists $cases $port]} {
      dict set record note "held at [dict get $cases $port] by case analysis"
    } elseif {[dict exists $bounds $port] && [dict get $record clock] eq ""} {
      dict set record note "no delay, paths from it [join [dict get $bounds $port] {, }]"
    }
    # a port that the constraints leave free on purpose is named with its reason by the caller
    if {[dict get $record clock] eq "" && [dict get $record note] eq ""} {
      foreach {pattern reason} $free {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} { dict set record note "no budget: $reason" }
      }
    }
    if {[dict get $record clock] eq "" && [dict get $record note] eq ""} {
      fail "$sdc: port $port has no clock, no delay and no case analysis in mode $mode"
    }
    dict set records $mode $port $record
  }
}

# rows: runs of bits of one bus that share every field
proc number {value} {
  if {$value eq ""} { return "" }
  set text [format %.3f $value]
  regsub {\.?0+$} $text "" text
  return $text
}

proc csv_row {fields} {
  join [lmap field $fields {
    expr {[regexp {[,"]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}
  }] ,
}

proc bus_of {port} {
  if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} { return [list $bus $bit] }
  list $port ""
}

set order [lsort -command {apply {{a b} {
  lassign [bus_of $a] bus_a bit_a
  lassign [bus_of $b] bus_b bit_b
  if {$bus_a ne $bus_b} { return [string compare $bus_a $bus_b] }
  if {$bit_a eq "" || $bit_b eq ""} { return 0 }
  expr {$bit_b - $bit_a}
}}} [dict keys $ports]]

set out [open $output w]
puts $out "generated by scripts/port_budgets.tcl from [join [dict values $modes] {, }] and the pins of $macro in [file tail $source]"
puts $out "port,bits,direction,mode,clock,period_ps,outside_ps,inside_ps,outside_pct,min_delay_ps,setup_uncertainty_ps,reference,note"
set count 0
foreach {mode sdc} $modes {
  set rows {}
  foreach port $order {
    set record [dict get $records $mode $port]
    lassign [bus_of $port] bus bit
    set key [list $bus [dict remove $record]]
    if {[llength $rows] && [lindex $rows end 0] eq $key && $bit ne "" && [lindex $rows end 2] ne ""
        && [lindex $rows end 2] - 1 == $bit} {
      lset rows end 2 $bit
      lset rows end 3 [expr {[lindex $rows end 3] + 1}]
      continue
    }
    lappend rows [list $key $bit $bit 1]
  }
  foreach row $rows {
    lassign $row key high low bits
    lassign $key bus record
    dict with record {}
    set name [expr {$high eq "" ? $bus : ($high == $low ? "$bus\[$high\]" : "$bus\[$high:$low\]")}]
    set inside [expr {$outside eq "" ? "" : $period - $outside}]
    set share [expr {$outside eq "" ? "" : [format %.0f [expr {100.0 * $outside / $period}]]}]
    set reference_text [expr {$reference eq "" ? "" : "$clock, $reference"}]
    puts $out [csv_row [list $name $bits $direction $mode $clock [number $period] [number $outside] [number $inside] \
      $share [number $minimum] [number $uncertainty] $reference_text $note]]
    incr count
  }
}
close $out
puts "port_budgets: [dict size $ports] ports, modes [join [dict keys $records] {, }], $count rows in $output"
