# Top level, layout constraints

# The layout is timed at the functional clocks with test_mode, scan_en and mbist_en left free, so
# that one netlist meets the functional, BIST and shift paths, and shift paths get hold repair.
# Sign-off holds each mode apart by case analysis.
set core_period 8.695
set apb_period 20.0
source constraints/rsd_top/clocks.sdc

source constraints/rsd_top/ports.sdc
