# Top level, scan shift mode

set core_period 40.0
set apb_period 40.0
source constraints/rsd_top/clocks.sdc

# Scan shift mode
# Test mode opens the clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Memory BIST is off while shifting.
set_case_analysis 0 [get_ports mbist_en]

source constraints/rsd_top/ports.sdc
