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

# Add each pin's total gate and diffusion areas, which the abstract gives only by layer. Without
# them the top's antenna repair takes a wire that ends on a partition input for one with no gate,
# and leaves it unprotected. The clock counts too, and a diode's diffusion counts although its pin
# is an input, as the kit's deck counts it.
proc pin_area {entries} {
  set plain 0.0
  set layered 0.0
  foreach entry $entries {
    lassign $entry area layer
    if {$layer eq "NULL"} {
      set plain [expr {$plain + $area}]
    } else {
      set layered [expr {max($layered, $area)}]
    }
  }
  expr {$plain > 0 ? $plain : $layered}
}

set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set gate 0.0
  set diffusion 0.0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set model [$mterm getDefaultAntennaModel]
    if {$model ne "NULL"} {
      set gate [expr {$gate + [pin_area [$model getGateArea]]}]
    }
    set diffusion [expr {$diffusion + [pin_area [$mterm getDiffArea]]}]
  }
  set lines {}
  if {$gate > 0} {
    lappend lines [format "    ANTENNAGATEAREA %.6f ;" $gate]
  }
  if {$diffusion > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.6f ;" $diffusion]
  }
  if {$lines eq {}} {
    continue
  }
  set header "\n  PIN [$bterm getName]\n"
  set at [string first $header $text]
  if {$at < 0} {
    error "views: no pin [$bterm getName] in $::env(VIEW_LEF)"
  }
  set direction [string first "\n" $text [string first "DIRECTION" $text $at]]
  set text [string replace $text $direction $direction "\n[join $lines \n]\n"]
  incr added
}
set file [open $::env(VIEW_LEF) w]
puts -nonewline $file $text
close $file
puts "views: total antenna areas added to $added pins"
