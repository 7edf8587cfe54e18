# Partition timing view of one corner

# Load one corner alone, since with several loaded every view takes the slow clock to output
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name rsd_line_$::env(VIEW_CORNER) $::env(VIEW_LIB)
puts "views: wrote $::env(VIEW_LIB)"
