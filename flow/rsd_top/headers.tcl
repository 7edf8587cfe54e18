# Header band of the top-level grid

global band_obstructions band_y0 under_strap_width
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [microns [$die xMin]]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]

# Sizes in microns
set header_width 20.0
set tap_width 30.0
set tap_depth 30.0

foreach obstruction $band_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Header band
# pdngen cuts any strap that crosses another of its straps on the same layer, whatever the net, so
# the headers, taps and their joints are drawn here. From the north edge: the taps, the VSS header on
# TopMetal1 under the VSS taps, then the VDD header on TopMetal2. VSS crosses under the VDD header on
# TopMetal1 fingers, one above each VSS trunk.
set vss_header_y1 [expr {$die_y1 - 6.0}]
set vss_header_y0 [expr {$die_y1 - $tap_depth}]
set vdd_header_y1 [expr {$vss_header_y0 - 8.0}]
set vdd_header_y0 [expr {$vdd_header_y1 - $header_width}]
if {$vdd_header_y0 < $band_y0 + 2.0} {
  error "pdn: the header band is too narrow"
}

proc make_via {name cut_layer bottom top width height} {
  set tech [[ord::get_db] getTech]
  set via [[ord::get_db_block] findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set cut [$tech findLayer $cut_layer]
  set size [$cut getWidth]
  set spacing [$cut getSpacing]
  set enclosure [um 0.5]
  set columns [expr {max(1, ($width - 2 * $enclosure + $spacing) / ($size + $spacing))}]
  set rows [expr {max(1, ($height - 2 * $enclosure + $spacing) / ($size + $spacing))}]
  set params [odb::dbViaParams]
  $params setCutLayer $cut
  $params setBottomLayer [$tech findLayer $bottom]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize $size
  $params setYCutSize $size
  $params setXCutSpacing $spacing
  $params setYCutSpacing $spacing
  foreach setter {setXTopEnclosure setYTopEnclosure setXBottomEnclosure setYBottomEnclosure} {
    $params $setter $enclosure
  }
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set via [odb::dbVia_create [ord::get_db_block] $name]
  $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
  $via setViaParams $params
  return $via
}

proc add_box {net layer x0 y0 x1 y1} {
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $layer [um $x0] [um $y0] [um $x1] [um $y1] STRIPE
}

proc add_topvia2 {net x0 y0 x1 y1} {
  set width [expr {[um $x1] - [um $x0]}]
  set height [expr {[um $y1] - [um $y0]}]
  set via [make_via "header_topvia2_${width}_${height}" TopVia2 TopMetal1 TopMetal2 $width $height]
  set wire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $wire $via [expr {([um $x0] + [um $x1]) / 2}] [expr {([um $y0] + [um $y1]) / 2}] STRIPE
}

# Headers across the core
add_box $vss $top_metal1 $core_x0 $vss_header_y0 $core_x1 $vss_header_y1
add_box $vdd $top_metal2 $core_x0 $vdd_header_y0 $core_x1 $vdd_header_y1

# Join each trunk to its header
proc trunk_tops {net layer} {
  set tops {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDX] >= [$box getDY]} {
        continue
      }
      lappend tops [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  set highest {}
  foreach top $tops {
    lassign $top x0 x1 y1
    set key "$x0 $x1"
    if {![dict exists $highest $key] || [dict get $highest $key] < $y1} {
      dict set highest $key $y1
    }
  }
  return $highest
}

dict for {span top} [trunk_tops $vdd $top_metal2] {
  lassign $span x0 x1
  add_box $vdd $top_metal2 $x0 [expr {$top - 1.0}] $x1 [expr {$vdd_header_y0 + 1.0}]
}
# Extend each VSS trunk north of the partition below it, up to the VDD header, and join it there
# to a TopMetal1 finger. The finger's vias stay clear of the TopVia2 arrays that join the trunk to
# the partition's straps, since two arrays of different pitch that overlap short their cuts.
set vss_trunks [trunk_tops $vss $top_metal2]
set trunk_end [expr {$vdd_header_y0 - 3.0}]
dict for {span top} $vss_trunks {
  lassign $span x0 x1
  if {$trunk_end - $top < 4.0} {
    error "pdn: no room for the VSS finger joint above the trunk at x = $x0 um"
  }
  set finger_x0 [expr {max($x0, ($x0 + $x1) / 2.0 - $under_strap_width / 2.0)}]
  set finger_x1 [expr {min($x1, ($x0 + $x1) / 2.0 + $under_strap_width / 2.0)}]
  add_box $vss $top_metal2 $x0 [expr {$top - 1.0}] $x1 $trunk_end
  add_box $vss $top_metal1 $finger_x0 [expr {$top - 1.0}] $finger_x1 [expr {$vss_header_y0 + 1.0}]
  add_topvia2 $vss $finger_x0 [expr {$top + 1.5}] $finger_x1 [expr {$trunk_end - 0.5}]
}

# Taps: five of each net, evenly spaced along the north edge, as block pins on TopMetal2
proc add_tap {net index x0 y0 x1 y1} {
  set bterm [[ord::get_db_block] findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer TopMetal2] [um $x0] [um $y0] [um $x1] [um $y1]
  $pin setPlacementStatus FIRM
}

set step [expr {($die_x1 - $die_x0) / 10.0}]
for {set k 0} {$k < 10} {incr k} {
  set centre [expr {round(($die_x0 + $step * ($k + 0.5)) / 4.0) * 4.0}]
  set x0 [expr {$centre - $tap_width / 2.0}]
  set x1 [expr {$centre + $tap_width / 2.0}]
  if {$k % 2 == 0} {
    add_box $vdd $top_metal2 $x0 [expr {$vdd_header_y1 - 1.0}] $x1 $die_y1
    add_tap $vdd $k $x0 [expr {$die_y1 - $tap_depth}] $x1 $die_y1
  } else {
    add_box $vss $top_metal2 $x0 $vss_header_y0 $x1 $die_y1
    add_topvia2 $vss $x0 $vss_header_y0 $x1 $vss_header_y1
    add_tap $vss $k $x0 [expr {$die_y1 - $tap_depth}] $x1 $die_y1
  }
  puts "pdn: tap [expr {$k % 2 == 0 ? "VDD" : "VSS"}] at x = $centre um"
}
