# Antenna diodes at the partitions' edges

# The partition abstract carries no antenna areas, so the router cannot see a long top-level wire
# that ends on a gate inside a partition, or a partition output that drives a long wire to a gate
# of the top. Put a diode beside each partition input, and beside each top-level gate that a
# partition drives.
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

# Supply the diodes and legalize them
global_connect
detailed_placement
check_placement -verbose
