# Workload power and supply network of one level

set out $::env(GRID_OUT)
set_thread_count $::env(GRID_THREADS)

# Read the design at the typical corner
foreach lib $::env(GRID_LIBS) {
  read_liberty $lib
}
read_db $::env(GRID_ODB)
read_sdc $::env(GRID_SDC)
if {[info exists ::env(GRID_SPEF)] && $::env(GRID_SPEF) ne ""} {
  read_spef $::env(GRID_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Take the kit's resistances, since the flow's set_layer_rc values are stored in the database
set lef [open $::env(GRID_TECH_LEF)]
set layer_name ""
set layer_type ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
    set layer_type ""
  } elseif {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    set layer_type $type
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> per_square value]} {
    if {($layer_type eq "ROUTING") != ($per_square ne "")} {
      continue
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "grid: the technology LEF names layer $layer_name, which the database lacks"
    }
    $layer setResistance $value
    puts "grid: $layer_name resistance $value ohm [expr {$per_square ne {} ? {a square} : {a cut}}]"
  }
}
close $lef

# Annotate the workload's activity on the nets that keep their register-transfer names
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Registers keep their register-transfer names, with a suffix of the synthesis cell type
set registers [all_registers -cells]
set register_outputs [dict create]
foreach register $registers {
  set full [get_full_name $register]
  set base [lindex [split $full "\$"] 0]
  foreach output {Q Q_N} {
    set pin [get_pins -quiet "$full/$output"]
    if {[llength $pin] == 1} {
      dict lappend register_outputs $base [list $pin $output $full]
    }
  }
}
set annotated 0
set absent 0
set annotated_registers [dict create]
set activity [open $::env(GRID_ACTIVITY)]
set method [open $out/method.txt w]
puts $method "design [file tail $::env(GRID_ODB)], [expr {[info exists ::env(GRID_SPEF)] && $::env(GRID_SPEF) ne {} ? "parasitics [file tail $::env(GRID_SPEF)]" : "placement parasitics"}]"
while {[gets $activity line] >= 0} {
  if {[string index $line 0] eq "#"} {
    puts $method "activity [string range $line 2 end]"
    continue
  }
  lassign $line name density duty
  if {[dict exists $register_outputs $name]} {
    foreach output [dict get $register_outputs $name] {
      lassign $output pin pin_name full
      set_power_activity -pins $pin -density $density -duty [expr {$pin_name eq "Q_N" ? 1.0 - $duty : $duty}]
      dict set annotated_registers $full 1
      incr annotated
    }
  }
  set net [$block findNet $name]

  # Macro and clock gate pins keep the name of the instance and port
  if {$net eq "NULL"} {
    set split [string last . $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$split < 1 || $inst eq "NULL"} {
      incr absent
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      incr absent
      continue
    }
    set_power_activity -pins [get_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"] \
      -density $density -duty $duty
    incr annotated
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    if {[$bterm getIoType] eq "INPUT" && $name ni $clock_ports} {
      set_power_activity -input_ports [get_ports $name] -density $density -duty $duty
      incr annotated
    }
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [string map {\\ {}} [[$iterm getInst] getName]]
    set pin [get_pins -quiet "$inst/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 0} {
      continue
    }
    set_power_activity -pins $pin -density $density -duty $duty
    dict set annotated_registers $inst 1
    incr annotated
  }
}
close $activity
set covered 0
foreach register $registers {
  if {[dict exists $annotated_registers [get_full_name $register]]} {
    incr covered
  }
}
puts "grid: $annotated activities set, $absent names of the dump not in the netlist"
puts "grid: registers annotated $covered of [llength $registers]"
puts $method "$annotated activities set, registers $covered of [llength $registers]"
close $method

# Report the power
report_power > $out/power.rpt
report_power -format json -digits 5 > $out/power.json
report_power -highest_power_instances 20 >> $out/power.rpt
report_activity_annotation >> $out/power.rpt

# Give each block the power of its own workload run
if {[info exists ::env(GRID_BLOCK_POWER)] && $::env(GRID_BLOCK_POWER) ne ""} {
  set powers [open $::env(GRID_BLOCK_POWER)]
  while {[gets $powers line] >= 0} {
    lassign $line inst watts
    if {[$block findInst $inst] eq "NULL"} {
      error "grid: no block instance $inst"
    }
    set_pdnsim_inst_power -inst $inst -power $watts
    puts "grid: $inst draws [format %.3f [expr {$watts * 1e3}]] mW"
  }
  close $powers
}

# Solve each rail and write its network
set_pdnsim_net_voltage -net VDD -voltage $::env(GRID_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set sources $::env(GRID_SOURCES_$net)
  if {$sources eq "FULL"} {
    analyze_power_grid -net $net -source_type FULL -error_file $out/$net.errors
    write_pg_spice -net $net -source_type FULL $out/$net.sp
  } else {
    analyze_power_grid -net $net -vsrc $sources -error_file $out/$net.errors
    write_pg_spice -net $net -vsrc $sources $out/$net.sp
  }
}

# Write the grid's shapes: wires, vias with their cuts, and the supply pins of macros and blocks
proc microns {value} {
  return [format %.4f [ord::dbu_to_microns $value]]
}
set shapes [open $out/shapes.txt w]
set die [$block getDieArea]
puts $shapes "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $shapes "wire $net [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_layer ""
      set layers {}
      foreach part [$via getBoxes] {
        set layer [$part getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
          set cut_layer [$layer getName]
        } else {
          lappend layers [$layer getName]
        }
      }
      puts $shapes "via $net $cut_layer $cuts [lsort -unique $layers] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $shapes "instance [$inst getName] [$master getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach part [$mpin getGeometry] {
        puts $shapes "pin [$inst getName] [$net getName] [[$part getTechLayer] getName] [microns [$part xMin]] [microns [$part yMin]] [microns [$part xMax]] [microns [$part yMax]]"
      }
    }
  }
}
close $shapes
puts "grid: wrote $out/power.rpt, VDD.sp, VSS.sp and shapes.txt"
