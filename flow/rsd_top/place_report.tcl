# Placed top-level reports

# Read the slow corner alone, so that every figure below is the slow corner's
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc constraints/rsd_top/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Setup and hold in the functional mode
puts "wns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts "tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts "hold [sta::format_time [sta::worst_slack_cmd min] 3]"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}

# Count the top's own cells, without the partitions and macros
set cells 0
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  if {[string match "sg13g2_buf_*" [$master getName]]} {
    incr buffers
  }
}
puts "cells $cells"
puts "buffers $buffers"
report_design_area
