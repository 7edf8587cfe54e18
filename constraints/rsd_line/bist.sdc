# Line partition, memory BIST mode

set clock_period 8.695
source constraints/rsd_line/clock.sdc

# Memory BIST mode
# The BIST controller runs through the functional clock gates and reset synchronizer.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off while the BIST runs.
set_case_analysis 0 [get_ports scan_en]
# The macros take their BIST ports.
set_case_analysis 1 [get_ports mbist_en]

source constraints/rsd_line/ports.sdc
