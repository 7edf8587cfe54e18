# Scan flop replacement

# Scan twin of each plain flop of the library
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable, which the RTL leaves unread
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: the design has no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

# Replace each plain flop by its scan twin under the same name. The library's
# scan flops have two pins more, so the instance is made anew.
set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set twin [$db findMaster [dict get $scan_twins $master]]
  $inst rename "${name}__plain"
  set scan_flop [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  incr replaced
}
puts "scan: replaced $replaced flops by scan flops"
