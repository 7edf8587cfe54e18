# Top scan chain stitching by location

source [file join [file dirname [info script]] .. rsd_line scan_end.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height 40.0

# Read the clock of each own chain
set chain_clocks {}
foreach entry $::env(SCAN_CHAIN_CLOCKS) {
  lassign [split $entry :] chain clock
  dict lappend chain_clocks $clock $chain
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan: [[$iterm getInst] getName] has no clock"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan: clock net [$net getName] has no driver"
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      error "scan: cannot follow the clock through [$driver getName]"
    }
  }
  error "scan: no clock port found within $depth stages"
}

# Sort the scan flops by clock, with their places
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $chain_clocks $clock]} {
    error "scan: [$inst getName] is clocked by $clock, which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Find or make the net of a scan port
proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "scan: the design has no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}__net"]
    $term connect $net
  }
  return $net
}

# Remove the cells that drove a net which nothing reads any more
proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {$pin ne $iterm && [$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        return
      }
    }
    lappend drivers $inst
  }
  set inputs {}
  foreach inst $drivers {
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

dict for {clock chains} $chain_clocks {
  if {![dict exists $flops $clock]} {
    error "scan: no scan flops on $clock for chains $chains"
  }
  set members [dict get $flops $clock]
  set flop_count [llength $members]
  set chain_count [llength $chains]
  if {$flop_count < $chain_count} {
    error "scan: only $flop_count scan flops on $clock for $chain_count chains"
  }

  # Order the clock's flops as a snake through horizontal bands, from the north-west corner
  set banded {}
  foreach flop $members {
    lassign $flop inst x y
    set band [expr {int(-$y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend banded [list $band $key $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {lindex $entry 2}]

  # Keep each synchronizer's first stage directly before its second. The second stage is
  # clocked by the same port, so it is always in this order.
  set first_stages {}
  foreach inst $order {
    set name [$inst getName]
    if {![string match *sync*meta* $name]} {
      continue
    }
    set next {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [lsearch -exact $order $next] < 0} {
      error "scan: synchronizer stage $name drives no second stage on $clock"
    }
    set order [lsearch -all -inline -not -exact $order $next]
    set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $next]
    lappend first_stages $inst
  }

  # Cut the snake into chains of nearly equal length, and never after a first stage
  set cuts {0}
  for {set part 1} {$part < $chain_count} {incr part} {
    set cut [expr {($part * $flop_count) / $chain_count}]
    while {[lindex $order [expr {$cut - 1}]] in $first_stages} {
      incr cut
    }
    lappend cuts $cut
  }
  lappend cuts $flop_count

  for {set part 0} {$part < $chain_count} {incr part} {
    set chain [lindex $chains $part]
    set stitched [lrange $order [lindex $cuts $part] [expr {[lindex $cuts [expr {$part + 1}]] - 1}]]
    set stitched [end_on_reset_flop $stitched]

    # Stitch scan_in through the flops
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $stitched {
      set input [$inst findITerm SCD]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $previous
      set previous [[$inst findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]__scan"]
        [$inst findITerm Q] connect $previous
      }
    }

    # Move scan_out from its tie to the last flop
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$out_term eq "NULL"} {
      error "scan: the design has no port scan_out\[$chain\]"
    }
    set tie_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    remove_unread $tie_net
    puts "scan: chain $chain holds [llength $stitched] flops on $clock"
  }
}
