# Partition timing view of one corner

# Load one corner alone, since with several loaded every view takes the slow clock to output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

write_timing_model -library_name rsd_line_$::env(VIEW_CORNER) $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
