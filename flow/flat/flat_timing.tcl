# Flat timing of the top with its partitions

set out $::env(FLAT_SESSION)
file mkdir $out
set figures [open $out/figures.txt w]
proc figure {name value} {
  puts $::figures "$name $value"
  flush $::figures
  puts "flat: $name $value"
}
proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}
figure mode $::env(FLAT_MODE)
figure corner $::env(FLAT_CORNER)

# Pin the threads, where the timer takes the command (OpenSTA's own takes -threads instead)
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(FLAT_THREADS)
}

# Read one corner's Liberty alone
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top over the partition's own netlist, so that every partition is a module and no timing view
read_verilog $::env(FLAT_LINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rsd_top

# Check that every partition instance gets its parasitics
set instances [lsort [lmap cell [get_cells -filter "ref_name == rsd_line" *] {get_full_name $cell}]]
figure partitions [llength $instances]
if {$instances ne [lsort $::env(FLAT_INSTANCES)]} {
  error "flat: the netlist has partitions {$instances}, the parasitics are for {$::env(FLAT_INSTANCES)}"
}
proc inside {object} {
  expr {[lsearch -exact $::instances [lindex [split [get_full_name $object] /] 0]] >= 0}
}

# Read the top's parasitics, then the partition's under each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_LINE_SPEF)
}

# Count the drivers without parasitics
# A driver with no load has no wire to extract, and a tie cell's net carries no timing, so both are
# counted apart and only the others fail the run.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing 0
set constant 0
set unloaded 0
set partial 0
set missing_names {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
  } elseif {[regexp {^Found \d+ unannotated drivers} $line]} {
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    if {[llength [sta::net_load_pins $net]] == 0} {
      incr unloaded
    } elseif {[[$pin liberty_port] function] in {0 1}} {
      incr constant
    } else {
      incr missing
      lappend missing_names $name
    }
  } elseif {[string trim $line] ne ""} {
    error "flat: unparsed annotation line: $line"
  }
}
figure unannotated_nets $missing
figure unannotated_constant_nets $constant
figure unloaded_drivers $unloaded
figure partially_annotated_nets $partial
foreach name [lrange $missing_names 0 19] {
  puts "flat: no parasitics on the net of $name"
}

# Count port budgets from the top's own registers
# Sign-off times the top with each partition as a macro, whose registers are no sinks of the
# tree. The arrival procedures that the SDC sources would take in the partitions' registers here,
# so their register lists are filtered once they are read.
proc top_registers_only {found} {
  set kept {}
  dict for {key pins} $found {
    dict for {pin value} $pins {
      if {![inside $pin]} {
        dict set kept $key $pin $value
      }
    }
  }
  return $kept
}
proc filter_arrival_procs {args} {
  foreach name {::clock_arrival::sinks ::clock_arrival::latencies} {
    if {[info procs $name] ne "" && ![string match "*top_registers_only*" [info body $name]]} {
      catch {rename ${name}_all {}}
      rename $name ${name}_all
      proc $name {args} [format {top_registers_only [%s_all {*}$args]} $name]
      incr ::filtered
    }
  }
}
set filtered 0
trace add execution source leave filter_arrival_procs

# Read the mode's constraints behind the built clock trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {!$filtered} {
  error "flat: the SDC read no clock arrival procedures, so the port budgets are not the top's"
}

# Time with on-chip variation, reset release and clock gate enables, as sign-off does
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, since the constraints' loads came after them
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_LINE_SPEF)
}

# Check the constraints
# Inputs that FLAT_ASYNC_INPUTS names are asynchronous and have no input delay by design. Each
# must be bounded by a path delay from the port instead, or it is a problem like any other.
with_output_to_variable setup_text {check_setup -verbose}
set problems 0
set accepted {}
set finding ""
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count finding]} {
    if {![string match "input port* missing set_input_delay*" $finding]} {
      incr problems $count
      puts "flat: check_setup: $line"
    }
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $finding ne ""} {
    if {[string match "input port* missing set_input_delay*" $finding] && $name in $::env(FLAT_ASYNC_INPUTS)} {
      set bound [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 1]
      if {[llength $bound] && [[lindex $bound 0] is_path_delay]} {
        lappend accepted $name
        continue
      }
    }
    if {[string match "input port* missing set_input_delay*" $finding]} {
      incr problems
    }
    puts "flat: check_setup: $finding: $name"
  } elseif {[string trim $line] ne ""} {
    incr problems
    puts "flat: check_setup: $line"
  }
}
figure check_setup_problems $problems
figure async_inputs_bounded [llength $accepted]

# Setup and hold over every path
figure setup_wns_ns [ns [sta::worst_slack_cmd max]]
figure setup_tns_ns [ns [sta::total_negative_slack_cmd max]]
figure setup_failing [sta::endpoint_violation_count max]
figure hold_wns_ns [ns [sta::worst_slack_cmd min]]
figure hold_tns_ns [ns [sta::total_negative_slack_cmd min]]
figure hold_failing [sta::endpoint_violation_count min]

set report $out/paths.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {capacitance slew fanout} >> $report
report_checks -path_delay min -format full_clock_expanded -fields {capacitance slew fanout} >> $report

# Write each port's worst setup and hold slack, for the views' read-back
set port_file [open $out/ports.txt w]
set port_slacks 0
foreach port [get_ports *] {
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      puts $port_file "port [get_full_name $port] $side [format %.4f $slack]"
      incr port_slacks
    }
  }
}
close $port_file
figure port_slacks $port_slacks
if {!$port_slacks} {
  error "flat: no port has a constrained path"
}

# Split the registers and endpoints between the top and the partitions
# Endpoints take in the clock gates' enables and the reset pins beside the registers' data pins.
set top_registers {}
set line_registers {}
foreach register [all_registers -cells] {
  if {[inside $register]} {
    lappend line_registers $register
  } else {
    lappend top_registers $register
  }
}
set top_endpoints {}
set line_endpoints {}
foreach pin [sta::endpoints] {
  if {[$pin is_top_level_port]} {
    continue
  } elseif {[inside $pin]} {
    lappend line_endpoints $pin
  } else {
    lappend top_endpoints $pin
  }
}
figure top_registers [llength $top_registers]
figure partition_registers [llength $line_registers]
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}

# Find the worst paths across the partition boundary, into and out of the partitions
# The skew of a path is its capture register's clock latency less its launch register's.
proc boundary {label side from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "flat: no $side path from $label"
  }

  # Read the path before any other timing query, which can free it (OpenSTA's own timer crashed there)
  set end [lindex $ends 0]
  set slack [$end slack]
  set capture [$end target_clk_delay]
  set start [get_property $end startpoint]
  set stop [$end pin]
  set launch ""
  set register [get_full_name [$start instance]]
  if {[dict exists $::clock_pins $register]} {
    set launch [get_property [dict get $::clock_pins $register] arrival_${side}_rise]
  }
  if {![string is double -strict $launch]} {
    error "flat: no launch clock arrival on the $side path from $label"
  }
  figure boundary_${label}_${side}_ns [ns $slack]
  figure boundary_${label}_${side}_skew_ns [format %.4f [expr {[ns $capture] - $launch}]]
  figure boundary_${label}_${side}_path "[get_full_name $start] [get_full_name $stop]"
  report_checks -from $from -to $to -path_delay $side -format full_clock_expanded -fields {capacitance slew} >> $::report
}
boundary into max $top_registers $line_endpoints
boundary into min $top_registers $line_endpoints
boundary out max $line_registers $top_endpoints
boundary out min $line_registers $top_endpoints

# Compare the clock latencies of the top's registers with the partitions'
# Macros are left out, as in the port budgets, since their clock runs on inside them.
foreach group {top line} {
  set times {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {($group eq "line") != [inside $pin] || [get_property [$pin instance] is_macro]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {![llength $times]} {
    error "flat: no clock arrival at the $group registers"
  }
  set mean($group) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  figure latency_${group}_min_ns [format %.4f [tcl::mathfunc::min {*}$times]]
  figure latency_${group}_mean_ns [format %.4f $mean($group)]
  figure latency_${group}_max_ns [format %.4f [tcl::mathfunc::max {*}$times]]
}
figure latency_line_minus_top_ns [format %.4f [expr {$mean(line) - $mean(top)}]]
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report

figure complete 1
close $figures
