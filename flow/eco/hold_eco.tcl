# Hold ECO on the routed level

# Settings
foreach name {HOLD_ECO_MARGIN HOLD_ECO_PASSES HOLD_ECO_ENDS HOLD_ECO_EXTRACT HOLD_ECO_LEFS
              HOLD_ECO_CAPTURE_SDC FAST_LIB_FILES RESULTS_DIR REPORTS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold eco: $name is not set"
  }
}
# Pad a little past the margin, since fill and the final extraction moved hold by up to 1 ps
# against the ECO's own timing.
set margin [expr {$::env(HOLD_ECO_MARGIN) + 0.005}]
set work $::env(RESULTS_DIR)/hold_eco
file delete -force $work
file mkdir $work
set block [ord::get_db_block]
set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Set up the modes
# Selecting a mode by name drops the constraints that the stage loaded, so the flow's
# constraints are read again into the functional mode. Sign-off times capture in a mode of its
# own, whose reset removal checks the flow's constraints waive.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_sdc -mode capture $::env(HOLD_ECO_CAPTURE_SDC)

# Extract the routed wires as sign-off does and read them for each corner
proc extract_pass {work pass} {
  set prefix $work/pass_$pass
  write_def $prefix.def
  set ::env(VIEW_LEFS) $::env(HOLD_ECO_LEFS)
  set ::env(FINAL_DEF) $prefix.def
  set ::env(VIEW_SPEF_PREFIX) $prefix
  if {[catch {exec bash -c $::env(HOLD_ECO_EXTRACT) > $prefix.log 2>@1} err]} {
    error "hold eco: extraction of pass $pass failed, see $prefix.log"
  }
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
  read_spef -name capture_fast ${prefix}_fast.spef
  file delete $prefix.def ${prefix}_typ.spef
}

# Worst hold of each endpoint under a slack, over both modes at the fast corner
proc hold_ends {limit} {
  set ends [dict create]
  foreach scene {fast capture_fast} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $limit] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      set name [get_full_name $pin]
      if {![dict exists $ends $name] || [lindex [dict get $ends $name] 1] > $slack} {
        dict set ends $name [list $pin $slack]
      }
    }
  }
  return $ends
}

proc pin_slack {pin delay scenes} {
  set worst 1e9
  foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $scenes -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc worst_slack {delay scene} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set start [clock seconds]
set added 0
set blocked {}
for {set pass 1} {1} {incr pass} {
  extract_pass $work $pass
  if {$pass == 1} {
    define_scene capture_fast -mode capture -liberty $::env(FAST_LIB_FILES) -spef capture_fast
    set_mode capture
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set_mode func
    # Keep every touched endpoint's setup at or above the level's worst, so that the ECO never
    # lowers it
    set setup_floor [worst_slack max slow]
    puts "hold eco: setup floor [format %.3f $setup_floor] ns at slow"
  }
  puts [format "hold eco: pass %d, worst hold %.3f ns func, %.3f ns capture, worst setup %.3f ns" \
          $pass [worst_slack min fast] [worst_slack min capture_fast] [worst_slack max slow]]

  # Pick the endpoints below the margin
  set ends [hold_ends $margin]
  foreach name $blocked {
    dict unset ends $name
  }
  if {[dict size $ends] == 0} {
    break
  }
  if {$pass > $::env(HOLD_ECO_PASSES)} {
    error "hold eco: [dict size $ends] endpoints still below $margin ns after $::env(HOLD_ECO_PASSES) passes"
  }
  set order [lsort -real -index 1 [lmap {name value} $ends { list $name [lindex $value 1] }]]
  set order [lrange $order 0 [expr {$::env(HOLD_ECO_ENDS) - 1}]]
  puts "hold eco: pass $pass repairs [llength $order] of [dict size $ends] endpoints"

  # Add a delay cell in front of each endpoint
  # The new nets have no parasitics until the next extraction, so the choice is checked there.
  global_route -start_incremental
  set touched_nets {}
  set new_cells {}
  set count 0
  foreach item $order {
    lassign $item name slack
    set pin [lindex [dict get $ends $name] 0]
    set old_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set cell_name eco_hold_${pass}_$count
    set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
                  -buffer_name $cell_name -net_name eco_hold_net_${pass}_$count]
    incr count
    if {[catch {$buffer getName} buffer_name]} {
      set buffer_name [get_full_name $buffer]
    }
    set inst [$block findInst $buffer_name]

    # Take the smallest cell that reaches the margin within the setup floor
    set chosen ""
    foreach cell $delay_cells {
      replace_cell [$inst getName] $cell
      set hold [pin_slack $pin min {fast capture_fast}]
      set setup [pin_slack $pin max slow]
      if {$setup < $setup_floor} {
        break
      }
      set chosen $cell
      if {$hold >= $margin} {
        break
      }
    }
    if {$chosen eq ""} {
      puts "hold eco: $name has no setup slack for a delay cell, left at [format %.3f $slack] ns"
      remove_buffers [$inst getName]
      lappend blocked $name
      continue
    }
    replace_cell [$inst getName] $chosen
    puts [format "hold eco: %s %.3f ns, %s %s" $name $slack $chosen [$inst getName]]
    lappend touched_nets $old_net
    lappend new_cells $inst
    incr added
  }

  # Legalize the new cells alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Route the changed nets again
  foreach net [lsort -unique $touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
}

if {[llength $blocked] > 0} {
  error "hold eco: [llength $blocked] endpoints below $margin ns have no setup slack for a delay cell"
}
puts "hold eco: $added cells in [expr {$pass - 1}] passes, [expr {[clock seconds] - $start}] s"
