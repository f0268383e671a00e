# Traces every chain of the top backward from its scan_out port through the database of one
# stage (CHECK_STAGE) and holds it to the chain list: the top's registers in order, the
# partitions' chains and a lockup latch after each of them, each latch clocked by clk, and
# scan_en on every scan flop. With CHECK_FAULT set, two scan inputs of chain 0 are swapped
# first, and the check must then fail.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb $::env(CHECK_STAGE).sdc
set block [ord::get_db_block]
namespace eval scan_check {}

# the one data input of a buffer, an inverter or a delay cell, else NULL
proc scan_check::through {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV|HB|CKINV)} $master]} { return NULL }
  [$inst findITerm A] getNet
}

# the driver of a net, past buffers and inverters: {kind name pin net}
proc scan_check::driver_of {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    if {$net eq "NULL"} { return [list open "" "" NULL] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] "" $net] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list open "" "" $net] }
    set inst [$driver getInst]
    set next [through $inst]
    if {$next eq "NULL"} { return [list cell [$inst getName] [[$driver getMTerm] getName] $net] }
    set net $next
  }
  return [list loop "" "" $net]
}

proc scan_check::clock_port {net} {
  lassign [driver_of $net] kind name
  expr {$kind eq "port" ? $name : ""}
}

proc scan_check::fail {text} {
  lappend ::scan_check_errors $text
  if {[llength $::scan_check_errors] <= 20} { puts "scan_check.tcl: $text" }
}
set ::scan_check_errors {}

# the chain list: the top's registers of each chain and its partition chains
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
set top_registers [dict create]
set segments [dict create]
while {[gets $file line] >= 0} {
  if {[regexp {^# chain (\d+): .*?(u_part\d) chains (\d) to (\d)} $line -> chain part first last]} {
    dict set segments $chain [list $part $first $last]
  } elseif {[regexp {^(\d+)\s+\d+\s+(\S+)$} $line -> chain name] && ![string match u_part*/* $name]} {
    dict lappend top_registers $chain $name
  }
}
close $file

if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) ne ""} {
  set names [lrange [dict get $top_registers 0] 10 11]
  set pins [lmap name $names { [$block findInst $name] findITerm SI }]
  lassign [lmap pin $pins { $pin getNet }] first second
  [lindex $pins 0] disconnect
  [lindex $pins 1] disconnect
  [lindex $pins 0] connect $second
  [lindex $pins 1] connect $first
  puts "scan_check.tcl: fault case, scan inputs of $names swapped"
}

set scan_enable [[$block findBTerm scan_en] getNet]
set chains [lsort -integer [dict keys $top_registers]]
foreach chain $chains {
  set expected {}
  if {[dict exists $segments $chain]} {
    lassign [dict get $segments $chain] part first last
    for {set k $first} {$k <= $last} {incr k} { lappend expected "$part/scan_out\[$k\]" latch }
  }
  foreach name [dict get $top_registers $chain] { lappend expected $name }

  # walk back from scan_out through its gate
  lassign [scan_check::driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind name pin net
  set gate [$block findInst $name]
  if {$kind ne "cell" || ![string match AND2* [[$gate getMaster] getName]]} {
    scan_check::fail "chain $chain: scan_out\[$chain\] is driven by $kind $name, not by its AND gate"
    continue
  }
  set inputs [lmap input {A B} { scan_check::driver_of [[$gate findITerm $input] getNet] }]
  set enable [lsearch -index 1 -exact $inputs scan_en]
  if {$enable < 0} { scan_check::fail "chain $chain: the gate at scan_out\[$chain\] does not take scan_en"; continue }
  set net [lindex $inputs [expr {1 - $enable}] 3]

  set found {}
  set steps 0
  while {[incr steps] < 10000} {
    lassign [scan_check::driver_of $net] kind name pin
    if {$kind eq "port"} {
      if {$name ne "scan_in\[$chain\]"} { scan_check::fail "chain $chain starts at port $name" }
      break
    }
    if {$kind ne "cell"} { scan_check::fail "chain $chain: $kind net after [llength $found] stages from the end"; break }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$master eq "ire_part"} {
      lappend found "$name/$pin"
      set net [[$inst findITerm [string map {scan_out scan_in} $pin]] getNet]
    } elseif {[string match DLL* $master]} {
      lappend found latch
      if {[scan_check::clock_port [[$inst findITerm CLK] getNet]] ne "clk"} { scan_check::fail "chain $chain: latch $name is not clocked by clk" }
      set net [[$inst findITerm D] getNet]
    } elseif {[string match SDF* $master]} {
      lappend found $name
      if {[lindex [scan_check::driver_of [[$inst findITerm SE] getNet]] 1] ne "scan_en"} { scan_check::fail "chain $chain: $name does not take scan_en" }
      set net [[$inst findITerm SI] getNet]
    } else {
      scan_check::fail "chain $chain: $name ($master) stands on the chain"
      break
    }
  }
  set found [lreverse $found]
  if {$found ne $expected} {
    set index 0
    foreach one $found other $expected { if {$one ne $other} break; incr index }
    scan_check::fail "chain $chain: [llength $found] stages traced, [llength $expected] listed, first difference at stage $index ([lindex $found $index] against [lindex $expected $index])"
  } else {
    puts "scan_check.tcl: chain $chain, [llength $found] stages as listed"
  }
}

# the partitions take scan_en too
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ire_part"} continue
  if {[lindex [scan_check::driver_of [[$inst findITerm scan_en] getNet]] 1] ne "scan_en"} { scan_check::fail "[$inst getName] does not take scan_en" }
}

if {[llength $::scan_check_errors]} {
  puts "scan_check.tcl: FAIL, [llength $::scan_check_errors] faults in [llength $chains] chains"
  exit 1
}
puts "scan_check.tcl: PASS, [llength $chains] chains as listed"
