# Top level, functional mode at half the core period

set core_period 4.35
set apb_period 20.0
source constraints/rsd_top/clocks.sdc

# Functional mode
# Scan, test bypasses and memory BIST are off.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off.
set_case_analysis 0 [get_ports scan_en]
# Memory BIST is off.
set_case_analysis 0 [get_ports mbist_en]

source constraints/rsd_top/ports.sdc
