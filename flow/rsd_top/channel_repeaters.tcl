# Repeaters out of the capture channels

# Timing repair puts the repeaters of long nets at their ideal point on the wire and lets legalization
# take the nearest free row. Where such a net crosses the macro column, that row is the one beside a
# capture fence, and the net then enters the channel through its mouth only to reach the repeater.
# Move each repeater whose chain has no pin in a channel nor on a macro to the nearer side of the
# column, so that the net can cross the column over the macros. The caller legalizes afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(12 * $dbu)}]

# Find the channels between facing macros of one column
set macros {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
set ::capture_channels {}
foreach upper $macros {
  if {[$upper getOrient] ne "R0"} {
    continue
  }
  set upper_box [$upper getBBox]
  set lower_top {}
  foreach lower $macros {
    set lower_box [$lower getBBox]
    if {[$lower getOrient] eq "MX" && [$lower_box xMin] == [$upper_box xMin]
        && [$lower_box yMax] < [$upper_box yMin]
        && ($lower_top eq {} || [$lower_box yMax] > $lower_top)} {
      set lower_top [$lower_box yMax]
    }
  }
  if {$lower_top ne {}} {
    lappend ::capture_channels [list [$upper_box xMin] $lower_top [$upper_box xMax] [$upper_box yMin]]
  }
}
if {[llength $::capture_channels] == 0} {
  error "channel repeaters: no channel between facing macros"
}

proc channel_of {inst} {
  lassign [$inst getLocation] x y
  foreach box $::capture_channels {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

# Leave the clock trees alone
proc is_repeater {inst} {
  if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Walk a chain of repeaters in the channels and tell whether any end lies in a channel or on a macro
proc reaches_channel {inst visited_name} {
  upvar $visited_name visited
  dict set visited [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[dict exists $visited [$cell getName]]} {
        continue
      }
      if {[[$cell getMaster] isBlock]} {
        if {[string match RM_IHPSG13_* [[$cell getMaster] getName]]} {
          return 1
        }
        continue
      }
      if {[channel_of $cell] eq {}} {
        continue
      }
      if {![is_repeater $cell] || [reaches_channel $cell visited]} {
        return 1
      }
    }
  }
  return 0
}

# Move the repeaters of nets that only pass the channels
set found 0
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![is_repeater $inst]} {
    continue
  }
  set box [channel_of $inst]
  if {$box eq {}} {
    continue
  }
  incr found
  set visited {}
  if {[reaches_channel $inst visited]} {
    continue
  }
  lassign $box x0 y0 x1 y1
  lassign [$inst getLocation] x y
  if {$x - $x0 < $x1 - $x} {
    set x [expr {$x0 - $clearance - [[$inst getMaster] getWidth]}]
  } else {
    set x [expr {$x1 + $clearance}]
  }
  $inst setLocation $x $y
  incr moved
}
puts "channel repeaters: moved $moved of $found repeaters in [llength $::capture_channels] capture channels"
