# Hold slack of every endpoint near the margin

set_thread_count $::env(RECOVERY_THREADS)
foreach lib $::env(RECOVERY_LIBS) {
  read_liberty $lib
}
read_db $::env(RECOVERY_ODB)

# Take the parasitics of the named source
set source $::env(RECOVERY_PARASITICS)
switch -glob -- $source {
  *.spef {
    read_spef $source
  }
  extract {
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  }
  global_route {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing
  }
  default {
    error "hold endpoints: unknown parasitics $source"
  }
}

# Read the constraints behind the built clock tree, and time as sign-off does
set ::clock_tree_built 1
read_sdc $::env(RECOVERY_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Write each endpoint's worst hold path below the limit
set limit $::env(RECOVERY_SLACK_LIMIT)
set ends [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max $limit -sort_by_slack]
set table [open $::env(RECOVERY_OUT) w]
puts $table "endpoint\tstartpoint\tslack_ns"
foreach end $ends {
  puts $table [join [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
    [format %.4f [get_property $end slack]]] \t]
}
close $table
puts "hold endpoints: [llength $ends] endpoints below $limit ns on $source"
report_worst_slack -min -digits 4
