# Timing repair after the clock trees

# Read the constraints again, so that port delays count from the built trees' mean arrival
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair capacitance with a margin, now that the tree builder has moved the clock gates away from
# their enable logic. Sign-off's maximum RC is 12% over the flow's extraction, and one enable net
# came out at 316 fF against the limit of 300 without it.
repair_design -cap_margin 20

# Repair setup and hold, take the passing nets' repeaters out of the capture channels, then legalize
repair_timing_helper -hold_margin $::env(CTS_HOLD_SLACK_MARGIN)
source $::env(PROJECT_ROOT)/flow/rsd_top/channel_repeaters.tcl
detailed_placement
check_placement -verbose
