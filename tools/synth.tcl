# every input comes from the environment, so one script builds the partition
# and, with the partition as a black box, the top
proc setting {name args} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  if {[llength $args]} { return [lindex $args 0] }
  error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir [file dirname $netlist] $reports
set_thread_count [setting SYNTH_THREADS 6]

# libraries: standard cells first, since the first file sets the time unit, then the macros
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS] {*}[setting SYNTH_EXTRA_LIBS {}]
set lefs [setting SYNTH_LEFS {}]
if {[llength $lefs]} { read_lef {*}$lefs }
set_tie_cells -per_port -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]

# design
set files {}
foreach pattern [setting SYNTH_FILES] { lappend files {*}[lsort [glob $pattern]] }
set boxes {}
foreach module [setting SYNTH_BLACKBOXES {}] { lappend boxes -blackbox $module }
read_rtl -top $top -ignore_assertions {*}$boxes {*}$files

# registers stay as written, so that the sign-off's register pairing and the equivalence check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

# the inner stages guide the equivalence check and leave the netlist as it is
set stages [setting SYNTH_STAGES [file join [file dirname $netlist] 1_2_stages]]
file delete -force $stages
synthesize -effort [setting SYNTH_EFFORT medium] -stages $stages

write_verilog -noattr $netlist
report_cell_usage > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 5 > $reports/synth_paths.txt
report_wns > $reports/synth_wns.txt
