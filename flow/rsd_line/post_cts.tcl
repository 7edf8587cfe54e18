# Timing repair after the clock tree

# Read the constraints again, so that port delays count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(LINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper -hold_margin $::env(CTS_HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
