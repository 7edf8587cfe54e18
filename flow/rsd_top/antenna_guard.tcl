# Antenna diodes at the partition edges and the top's inputs

# The partition's abstract gives each pin its gate and diffusion areas, so the router can weigh a
# wire that ends on a partition pin. The guard stays, because a partition input's own wire already
# takes up to 198.5 of the tight ratio of 200, and a partition's driver joins the top's wire only on
# the upper metals, so the lower layers see the top's gates alone. Put a diode beside each
# partition input, and beside each top-level gate that a partition drives.
set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster sg13g2_antennanp]
set ::diode_count 0

proc add_diode {block master net x y} {
  set name "partition_diode_$::diode_count"
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diode_count
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "rsd_line"} continue
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set mterm [$pin getMTerm]

    # Diode beside a partition input
    if {[$mterm getIoType] eq "INPUT"} {
      lassign [$pin getAvgXY] found x y
      if {!$found} { error "antenna guard: no shape for [$partition getName]/[$mterm getName]" }
      add_diode $block $diode_master $net $x $y
      continue
    }

    # Diode beside each top-level gate that a partition output drives
    foreach sink [$net getITerms] {
      if {[$sink getIoType] ne "INPUT"} continue
      set cell [$sink getInst]
      if {[[$cell getMaster] isBlock]} continue
      lassign [$cell getLocation] x y
      add_diode $block $diode_master $net $x $y
    }
  }
}
puts "antenna guard: $::diode_count diodes at the partition edges"

# Put a diode beside each input port of the top whose net has none yet. The chip's own wire lands
# on the port, so the tight ratio that the router leaves there is not what the chip's deck sees.
set guarded {}
foreach diode [$block getInsts] {
  if {[[$diode getMaster] getName] eq "sg13g2_antennanp"} {
    dict set guarded [[$diode findITerm A] getNet] 1
  }
}
set core [$block getCoreArea]
set edge_count $::diode_count
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $guarded $net]} continue
  set pins [$port getBPins]
  if {$pins eq {}} { error "antenna guard: no pin for port [$port getName]" }
  set box [[lindex $pins 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  add_diode $block $diode_master $net $x $y
}
puts "antenna guard: [expr {$::diode_count - $edge_count}] diodes at the top's input ports"

# Supply the diodes and legalize them
global_connect
detailed_placement
check_placement -verbose
