# Synthesis with modules kept

lassign $argv top file_list sdc out_dir
set modules [lrange $argv 4 end]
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

# Set threads and libraries as the flow does
set_thread_count $::env(SYNTH_THREADS)
read_lef $::env(TECH_LEF)
foreach lib [concat $::env(LIBERTY) $::env(MACRO_LIBERTY)] {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the named modules and flatten every other one into its parent
set_keep_hierarchy {*}$modules

# Read the design
read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Build and write
synthesize
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/modules.rpt
write_netlist $out_dir/$top.v
