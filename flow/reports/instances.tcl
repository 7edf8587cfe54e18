# Instances of one layout database

read_db $::env(RECOVERY_ODB)
set block [ord::get_db_block]
set table [open $::env(RECOVERY_OUT) w]
puts $table "instance\tcell\tarea_um2"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  puts $table [join [list [string map {\\ {}} [$inst getName]] [$master getName] [format %.4f $area]] \t]
}
close $table
puts "instances: [llength [$block getInsts]] written from [file tail $::env(RECOVERY_ODB)]"
