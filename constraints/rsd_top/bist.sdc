# Top level, memory BIST mode

set core_period 8.695
set apb_period 20.0
source constraints/rsd_top/clocks.sdc

# Memory BIST mode
# The BIST controllers run through the functional clock gates and reset synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off while the BIST runs.
set_case_analysis 0 [get_ports scan_en]
# Every macro takes its BIST port.
set_case_analysis 1 [get_ports mbist_en]

source constraints/rsd_top/ports.sdc
