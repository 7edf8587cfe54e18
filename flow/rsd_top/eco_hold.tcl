# Hold ECO on the routed top

# Time the routed wires, as sign-off does, rather than the global route's estimate. Sign-off
# found a macro data pin 6 ps short of hold at the fast corner after the flow's repair at
# global route had left it 0.1 ns in hand, so the margin is taken again on extracted wires.
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_worst_slack -min -digits 3

# Note every net's pins and every cell's master before the repair
set block [ord::get_db_block]
array set pins_before {}
foreach net [$block getNets] {
  set pins_before([$net getName]) [lsort [lmap term [$net getITerms] { [$term getInst] getName }]]
}
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# Repair hold with the flow's margin, moving only the new and resized cells. The route step
# clears the flow's margin variable, so it is repeated here.
global_route -start_incremental
repair_timing -hold -hold_margin 0.1 -verbose
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every net whose pins changed, so that the router draws them anew
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap term [$net getITerms] { [$term getInst] getName }]]
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne $pins}]
  if {!$changed} {
    foreach term [$net getITerms] {
      set cell [[$term getInst] getName]
      if {![info exists master_before($cell)] || $master_before($cell) ne [[[$term getInst] getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# Route the changed nets and time the result
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
