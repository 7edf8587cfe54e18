# Partition timing view of one corner

# Load one corner alone, since with several loaded every view takes the slow clock to output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Time with on-chip variation, reset release and clock gate enables, as sign-off does
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics again, since the constraints' loads came after them
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

write_timing_model -library_name rsd_line_$::env(VIEW_CORNER) $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
