# Line partition, layout constraints

# The layout is timed at the core clock with scan_en and mbist_en left free, so
# that one netlist meets the functional, BIST and shift paths, and shift paths
# get hold repair. Sign-off holds each mode apart by case analysis.
set clock_period 8.695
source constraints/rsd_line/clock.sdc

# Test mode
# test_mode is set before a test and held through it. The layout takes its
# functional value, and sign-off times the shift mode with it set.
set_case_analysis 0 [get_ports test_mode]

source constraints/rsd_line/ports.sdc
