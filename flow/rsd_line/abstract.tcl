# Partition abstract

read_db $::env(FINAL_ODB)

# Block every layer that the partition uses over its whole outline, so that the top routes round it
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# Take TopMetal1 out of the obstructions. The partition has only its supply straps there, which
# its pins describe, and with TopMetal1 blocked over the whole outline the top's grid generator
# drew its TopMetal2 trunks 10 um wide in place of 24.
set file [open $::env(VIEW_LEF)]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstructions]} {
  error "views: no obstructions in $::env(VIEW_LEF)"
}
lassign $obstructions start end
set block [string range $text $start $end]
set removed [regsub -all {\n[ \t]*LAYER TopMetal1 ;\n[ \t]*RECT[^;\n]*;} $block "" block]
set text [string replace $text $start $end $block]
set file [open $::env(VIEW_LEF) w]
puts -nonewline $file $text
close $file
puts "views: wrote $::env(VIEW_LEF), $removed TopMetal1 obstruction taken out"
