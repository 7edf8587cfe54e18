# Hold ECO on a routed level, outside the flow

# Read the routed level
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ROUTED_ODB)

# Give the ECO the stage's constraints in a folder of its own
file mkdir $::env(RESULTS_DIR) $::env(REPORTS_DIR)
file copy -force $::env(ROUTED_SDC) $::env(RESULTS_DIR)/5_1_grt.sdc
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]

source flow/eco/hold_eco.tcl
