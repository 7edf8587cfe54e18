# Parasitics of a routed level

read_db $::env(FINAL_ODB)

# Extract with the platform's one rule file, as the flow and the partition's timing views do
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 $::env(VIEW_RC_CORNER)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

write_spef $::env(VIEW_SPEF)
puts "views: wrote $::env(VIEW_SPEF)"
