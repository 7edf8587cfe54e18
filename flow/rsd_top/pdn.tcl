# Top-level power grid

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Sizes in microns
set trunk_width 25.0
set trunk_spacing 5.0
set under_strap_width 10.0
set band_clearance 4.0

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [microns [$die xMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]
set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

# Find the partitions and the centres of their TopMetal1 supply straps
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsd_line"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "pdn: found [llength $partitions] partitions, not 4"
}

proc strap_centres {inst net_name} {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set origin [microns [[$inst getBBox] xMin]]
  set mirrored [expr {[$inst getOrient] in {MY R180 MXR90 MYR90}}]
  set centres {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
      if {$mirrored} {
        set x [expr {$width - $x}]
      }
      lappend centres [expr {$origin + $x}]
    }
  }
  return [lsort -real -unique $centres]
}

# Find the partition straps of both nets, west to east
set straps {}
foreach inst $partitions {
  foreach net {VDD VSS} {
    foreach centre [strap_centres $inst $net] {
      lappend straps [list $centre $net]
    }
  }
}
set straps [lsort -real -index 0 -unique $straps]

# Put a trunk over a partition strap at least every trunk pitch, alternating the nets. Each trunk
# brings a TopMetal1 strap into the top core, whose via stacks down to the rails close the
# vertical routing tracks beneath it, so the partition's 15 um strap pitch is far too dense.
set trunk_pitch 45.0
set trunks {}
set last_x -1e9
set last_net {}
foreach strap $straps {
  lassign $strap x net
  if {$net ne $last_net && $x - $last_x >= $trunk_pitch} {
    lappend trunks $strap
    set last_x $x
    set last_net $net
  }
}

# Keep wide trunks of either net 5 um apart, the kit's TM2.bR
set widths {}
for {set i 0} {$i < [llength $trunks]} {incr i} {
  set width $trunk_width
  set x [lindex $trunks $i 0]
  foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
    if {$j < 0 || $j >= [llength $trunks]} {
      continue
    }
    set gap [expr {abs([lindex $trunks $j 0] - $x) - $trunk_spacing}]
    set width [expr {min($width, $gap)}]
  }
  # pdngen wants the strap's offset plus its width inside the core
  set width [expr {min($width, $core_x1 - $x)}]
  lappend widths [expr {floor($width / 2.0) * 2.0}]
}
puts "pdn: [llength $trunks] trunks, widths [lsort -real -unique $widths] um"

# Stop the grid straps short of the header band, where headers.tcl draws the headers after pdngen
set band_y0 $core_y0
foreach inst $partitions {
  set band_y0 [expr {max($band_y0, [microns [[$inst getBBox] yMax]] + $band_clearance)}]
}
set band_obstructions {}
foreach layer [list $top_metal1 $top_metal2] {
  lappend band_obstructions [odb::dbObstruction_create $block $layer \
    [um $die_x0] [um $band_y0] [um $die_x1] [um $die_y1]]
}

# Core grid: rails, Metal5 and TopMetal1 straps, TopMetal2 trunks
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# Metal5 straps run between the rails: over a rail a strap would block every via stack to it.
set row_height 3.78
add_pdn_stripe -grid top -layer Metal5 -width 2.0 -pitch [expr {15 * $row_height}] \
  -offset [expr {3.5 * $row_height}] -spacing [expr {7 * $row_height - 2.0}]

# The trunks run across TopMetal2's preferred direction, which pdngen reads as each strap is added.
$top_metal2 setDirection VERTICAL
foreach trunk $trunks width $widths {
  lassign $trunk x net
  add_pdn_stripe -grid top -layer TopMetal2 -nets $net -width $width \
    -pitch [expr {$core_x1 - $core_x0}] -offset [expr {$x - $core_x0}] -number_of_straps 1
}
$top_metal2 setDirection HORIZONTAL

foreach trunk $trunks {
  lassign $trunk x net
  add_pdn_stripe -grid top -layer TopMetal1 -nets $net -width $under_strap_width \
    -pitch [expr {$core_x1 - $core_x0}] -offset [expr {$x - $core_x0}] -number_of_straps 1
}
# A full-width stack from a rail to a 10 um strap closes Metal2 and Metal4 under the whole strap at
# every row. A rail carries microamperes there, so four cuts a level are ample and leave most of the
# vertical tracks under the strap open.
add_pdn_connect -grid top -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid top -layers {Metal5 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Reference macros: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name reference -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid reference -layer Metal5 -width 2.0 -pitch 16.8 -offset 4.2
add_pdn_connect -grid reference -layers {Metal4 Metal5}
add_pdn_connect -grid reference -layers {Metal5 TopMetal1}

# Partitions: TopVia2 from each trunk to the partition strap beneath it
define_pdn_grid -name line -macro -cells rsd_line -grid_over_boundary
add_pdn_connect -grid line -layers {TopMetal1 TopMetal2}
