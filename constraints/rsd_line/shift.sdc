# Line partition, scan shift mode

set clock_period 40.0
source constraints/rsd_line/clock.sdc

# Scan shift mode
# Test mode opens the clock gates and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Memory BIST is off while shifting.
set_case_analysis 0 [get_ports mbist_en]

source constraints/rsd_line/ports.sdc
