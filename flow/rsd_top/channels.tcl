# Capture fences and channel keep-outs

source $::env(PROJECT_ROOT)/flow/rsd_line/capture_fences.tcl

# Find the rows of each macro's capture fences
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fence_spans {}
foreach region [$block getRegions] {
  if {![regexp {^capture_(.*)_\d+$} [$region getName] -> macro]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  dict set fence_spans $macro [list [$box yMin] [$box yMax]]
}

# Keep logic out of each channel between two facing macros
# With the capture registers at the pin edges, the read data nets of both macros and the
# detectors' own nets leave the channel at its mouths. Logic placed inside the channel as well
# overflowed the global route there by up to 28%, so the channel holds only the fences.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round(10 * $dbu)}]
foreach upper [$block getInsts] {
  if {![dict exists $fence_spans [$upper getName]] || [$upper getOrient] ne "R0"} {
    continue
  }
  set upper_y0 [lindex [dict get $fence_spans [$upper getName]] 0]

  # Take the nearest mirrored macro below, in the same column
  set lower_y1 {}
  foreach lower [$block getInsts] {
    if {![dict exists $fence_spans [$lower getName]] || [$lower getOrient] ne "MX"
        || [[$lower getBBox] xMin] != [[$upper getBBox] xMin]} {
      continue
    }
    set top [lindex [dict get $fence_spans [$lower getName]] 1]
    if {$top < $upper_y0 && ($lower_y1 eq {} || $top > $lower_y1)} {
      set lower_y1 $top
    }
  }
  if {$lower_y1 eq {}} {
    continue
  }

  # Stay a row clear of the fences, which the placer would otherwise count as blocked
  set box [list [expr {[[$upper getBBox] xMin] - $halo}] [expr {$lower_y1 + $row_height}] \
    [[$upper getBBox] xMax] [expr {$upper_y0 - $row_height}]]
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
  puts [format "channels: soft keep-out %s" [lmap value $box {format %.2f [expr {double($value) / $dbu}]}]]
}

# Keep logic out of the channel above the notch
# The channel between the notch and u_line2 is a dead end, open only at the notch's inner corner.
# Logic placed in it reaches the rest of the top through that corner, which the line pins' nets
# already fill.
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
    set notch $box
  }
}
if {$notch eq {}} {
  error "channels: no placement blockage over the notch"
}
set channel_top {}
foreach partition [$block getInsts] {
  set box [$partition getBBox]
  if {[[$partition getMaster] getName] eq "rsd_line" && [$box xMin] == [$notch xMin]
      && [$box yMin] >= [$notch yMax] && ($channel_top eq {} || [$box yMin] < $channel_top)} {
    set channel_top [$box yMin]
  }
}
set box [list [$notch xMin] [$notch yMax] [[$block getCoreArea] xMax] $channel_top]
odb::dbBlockage_create $block {*}$box
puts [format "channels: keep-out above the notch %s" [lmap value $box {format %.2f [expr {double($value) / $dbu}]}]]

# Keep logic out of the strips above and below the macro column
# Between the outer macros and the partitions beyond them lies the only row space inside the
# column's width outside the channels. The placer parked registers there between logic east and
# west of the column, and repair put repeaters there, so the routing of both strips filled to 109
# and 111% beside the outer macros' corners.
set lowest {}
set highest {}
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  if {$lowest eq {} || [[$macro getBBox] yMin] < [[$lowest getBBox] yMin]} {
    set lowest $macro
  }
  if {$highest eq {} || [[$macro getBBox] yMax] > [[$highest getBBox] yMax]} {
    set highest $macro
  }
}
set column_bottom [[$lowest getBBox] yMin]
set column_top [[$highest getBBox] yMax]
set column_x0 [expr {[[$lowest getBBox] xMin] - $halo}]
set column_x1 [expr {[[$lowest getBBox] xMax] + $halo}]
set strip_bottom {}
set strip_top {}
foreach partition [$block getInsts] {
  set box [$partition getBBox]
  if {[[$partition getMaster] getName] ne "rsd_line" || [$box xMin] >= $column_x1 || [$box xMax] <= $column_x0} {
    continue
  }
  if {[$box yMax] <= $column_bottom && ($strip_bottom eq {} || [$box yMax] > $strip_bottom)} {
    set strip_bottom [$box yMax]
  }
  if {[$box yMin] >= $column_top && ($strip_top eq {} || [$box yMin] < $strip_top)} {
    set strip_top [$box yMin]
  }
}
if {$strip_bottom eq {} || $strip_top eq {}} {
  error "channels: no partition below or above the macro column"
}
foreach box [list [list $column_x0 $strip_bottom $column_x1 $column_bottom] [list $column_x0 $column_top $column_x1 $strip_top]] {
  odb::dbBlockage_create $block {*}$box
  puts [format "channels: keep-out beside the macro column %s" [lmap value $box {format %.2f [expr {double($value) / $dbu}]}]]
}

# Place the configuration registers of partitions east of the column beside a macro
# Their outputs cross the column to the partition's configuration pins. Placed beside a channel,
# they crossed it at its west mouth with the read and write data of both macros. Beside the
# macro nearest the pins they cross over it on Metal5, which the macro leaves free.
set config_regions 0
set config_registers {}
foreach partition [$block getInsts] {
  set box [$partition getBBox]
  if {[[$partition getMaster] getName] ne "rsd_line" || [$box xMin] < $column_x1} {
    continue
  }

  # Collect the registers that drive the configuration pins
  set registers {}
  set pin_y {}
  foreach iterm [$partition getITerms] {
    if {![string match cfg_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    foreach driver [[$iterm getNet] getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend registers $inst
      }
    }
  }
  if {[llength $registers] == 0} {
    error "channels: no register drives the configuration pins of [$partition getName]"
  }

  # Take the macro whose rows lie nearest the pins
  set middle [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
  set nearest {}
  foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
      continue
    }
    set macro_box [$macro getBBox]
    set distance [expr {max(0, [$macro_box yMin] - $middle, $middle - [$macro_box yMax])}]
    if {$nearest eq {} || $distance < $nearest_distance} {
      set nearest $macro
      set nearest_distance $distance
    }
  }
  dict lappend config_registers [$nearest getName] {*}$registers
}

# Make one region for each macro, since the placer fails on registers of overlapping regions
foreach macro_name [dict keys $config_registers] {
  set macro_box [[$block findInst $macro_name] getBBox]
  set region_box [list [[$block getCoreArea] xMin] [expr {[$macro_box yMin] + 2 * $row_height}] \
    $column_x0 [expr {[$macro_box yMax] - $row_height}]]
  set name "config_$macro_name"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$region_box
  set group [odb::dbGroup_create $region $name]
  set registers [lsort -unique [dict get $config_registers $macro_name]]
  foreach register $registers {
    $group addInst $register
  }
  incr config_regions
  puts [format "channels: %d configuration registers beside %s, %s" [llength $registers] $macro_name \
    [lmap value $region_box {format %.2f [expr {double($value) / $dbu}]}]]
}
if {$config_regions == 0} {
  error "channels: no partition east of the macro column"
}
