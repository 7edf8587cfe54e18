# SRAM capture register fences

# Each group of four read data bits gets an exclusive fence of two rows, a keep-out width from
# the macro's pin edge and no wider than those pins' share of the edge, so that a register lands
# within a few tens of microns of its pin and the read net needs no buffer.
set capture_bits 4
set capture_rows 2
set capture_gap 15.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_origin [lindex [$first_row getOrigin] 1]
set site_origin [lindex [$first_row getOrigin] 0]
set gap [expr {round($capture_gap * $dbu)}]
set fenced 0

foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set macro_box [$macro getBBox]

  # Collect each read data pin with its registers
  set pins {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp {^[AB]_DOUT\[\d+\]$} $pin] || $net eq "NULL"} {
      continue
    }
    set sinks {}
    set registers {}
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {$inst eq $macro} {
        continue
      }
      lappend sinks $inst
      if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend registers $inst
      }
    }

    # Skip an unread port's outputs
    if {[llength $sinks] == 0} {
      continue
    }
    if {[llength $registers] == 0} {
      error "capture: [$macro getName]/$pin drives no register directly"
    }
    set pin_box [$iterm getBBox]
    lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
      [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $registers]
  }
  if {[llength $pins] == 0} {
    continue
  }
  set pins [lsort -integer -index 0 $pins]

  # Put the fences on the side of the pin edge, aligned to the rows
  set pin_y [lindex $pins 0 1]
  if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
    set rows_below [expr {([$macro_box yMin] - $gap - $row_origin) / $row_height}]
    set y1 [expr {$row_origin + $rows_below * $row_height}]
    set y0 [expr {$y1 - $capture_rows * $row_height}]
  } else {
    set rows_below [expr {([$macro_box yMax] + $gap - $row_origin + $row_height - 1) / $row_height}]
    set y0 [expr {$row_origin + $rows_below * $row_height}]
    set y1 [expr {$y0 + $capture_rows * $row_height}]
  }

  # Split the edge between the groups at the midpoints of their outer pins
  set count [llength $pins]
  for {set first 0} {$first < $count} {incr first $capture_bits} {
    set last [expr {min($first + $capture_bits, $count) - 1}]
    if {$first == 0} {
      set x0 [$macro_box xMin]
    } else {
      set x0 [expr {([lindex $pins $first-1 0] + [lindex $pins $first 0]) / 2}]
    }
    if {$last == $count - 1} {
      set x1 [$macro_box xMax]
    } else {
      set x1 [expr {([lindex $pins $last 0] + [lindex $pins $last+1 0]) / 2}]
    }
    set x0 [expr {$site_origin + (($x0 - $site_origin + $site_width - 1) / $site_width) * $site_width}]
    set x1 [expr {$site_origin + (($x1 - $site_origin) / $site_width) * $site_width}]

    set name "capture_[$macro getName]_$first"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    for {set index $first} {$index <= $last} {incr index} {
      foreach register [lindex $pins $index 2] {
        $group addInst $register
        incr fenced
      }
    }
  }
  puts [format "capture: %s, %d registers in fences %.2f to %.2f um" [$macro getName] $count \
    [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}

if {$fenced == 0} {
  error "capture: no SRAM read data register found"
}
puts "capture: $fenced registers fenced"
