# Trial global route of the placed top level

read_db $::env(PLACED_ODB)
source $::env(PROJECT_ROOT)/flow/rsd_top/fastroute.tcl
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose
write_db $::env(ROUTED_ODB)
write_def $::env(ROUTED_DEF)
