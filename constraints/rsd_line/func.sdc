# Line partition, functional mode

set clock_period 8.695
source constraints/rsd_line/clock.sdc

# Functional mode
# Scan, test bypasses and memory BIST are off in this mode.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]
# Memory BIST is off in this mode.
set_case_analysis 0 [get_ports mbist_en]

source constraints/rsd_line/ports.sdc
