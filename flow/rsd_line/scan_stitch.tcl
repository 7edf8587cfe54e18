# Scan chain stitching by location

source [file join [file dirname [info script]] scan_end.tcl]

set block [ord::get_db_block]
set chain_count 4
set band_height 40.0
set dbu [$block getDbUnitsPerMicron]

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan: only $flop_count scan flops for $chain_count chains"
}

# Order them as a snake through horizontal bands, from the north-west corner
set banded {}
foreach flop $flops {
  lassign $flop inst x y
  set band [expr {int(-$y / $band_height)}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend banded [list $band $key $inst]
}
set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $banded]] {lindex $entry 2}]

# Keep each synchronizer's first stage directly before its second, so that the
# first stage feeds no flop but its own second stage
set first_stages {}
foreach inst $order {
  set name [$inst getName]
  if {![string match *sync*meta* $name]} {
    continue
  }
  set output [$inst findITerm Q]
  set next {}
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} {
    error "scan: synchronizer stage $name drives no second stage"
  }
  set order [lsearch -all -inline -not -exact $order $next]
  set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $next]
  lappend first_stages $inst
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

# Cut the snake into chains of nearly equal length, and never after a first stage
set cuts {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set cut [expr {($chain * $flop_count) / $chain_count}]
  while {[lindex $order [expr {$cut - 1}]] in $first_stages} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $flop_count

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  set members [end_on_reset_flop $members]

  # Stitch scan_in through the flops
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $members {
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

  # Move scan_out from its tie cell to the last flop
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$out_term eq "NULL"} {
    error "scan: the design has no port scan_out\[$chain\]"
  }
  set tie_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan: chain $chain holds [llength $members] flops"
}
