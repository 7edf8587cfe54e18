# Placed design reports

# Slow corner only, so that every figure below is the slow corner's
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Setup timing
puts "wns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}

# Register to register, apart from the port budgets
puts "register to register"
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 -format end
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 2

# Utilization
report_design_area

# Netlist for the equivalence check
write_verilog $::env(PLACED_NETLIST)
