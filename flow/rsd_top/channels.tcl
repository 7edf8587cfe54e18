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
