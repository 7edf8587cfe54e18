# Synthesis with gatesyn

lassign $argv top file_list sdc out_dir
set parameters [lrange $argv 4 end]
file mkdir $out_dir

# Read the file list, one source a line
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $list_file

# Set threads and libraries
set_thread_count $::env(SYNTH_THREADS)
read_lef $::env(TECH_LEF)
foreach lib [concat $::env(LIBERTY) $::env(MACRO_LIBERTY)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# Keep every register of the RTL under its own name and polarity, so that the
# sign-off comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set options [list -top $top]
if {[info exists ::env(SYNTH_CONFIG)] && $::env(SYNTH_CONFIG) ne ""} {
  lappend options -config $::env(SYNTH_CONFIG)
}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
read_rtl {*}$options {*}$sources
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# Build and write
synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
write_netlist $out_dir/$top.v

# Count logic cells apart from buffers, ties and macros
set counts [open $out_dir/cells.rpt]
set all 0
set logic 0
foreach line [split [read $counts] "\n"] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $line -> count cell] && $cell ne "cells"} {
    incr all $count
    if {[string match sg13g2_* $cell] && ![regexp {^sg13g2_(buf|tie)} $cell]} {
      incr logic $count
    }
  }
}
close $counts
set results [open $out_dir/results.rpt a]
puts $results "all cells $all"
puts $results "logic cells $logic"
close $results
