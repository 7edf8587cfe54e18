# Timing view of one level, mode and corner

# Load one corner alone, with each partition and reference macro by its Liberty
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(VIEW_SPEF)

# Read the mode's constraints without their input drivers. The timing model would count the
# driver into every input arc, and the chip brings its own.
rename set_driving_cell view_set_driving_cell
set dropped_drivers 0
proc set_driving_cell {args} {
  incr ::dropped_drivers
}

# Count the port budgets from the built trees, as the constraints' arrival procedures expect
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
puts "views: $dropped_drivers set_driving_cell commands left out"
set_propagated_clock [all_clocks]

# Time with on-chip variation, reset release and clock gate enables, as sign-off does
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, since the constraints' loads came after them
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
