# Workload power and supply network of one level

set out $::env(GRID_OUT)
set_thread_count $::env(GRID_THREADS)

# Read the design at the typical and fast corners
set corners {typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(GRID_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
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
puts $method "design [file tail $::env(GRID_ODB)] of [clock format [file mtime $::env(GRID_ODB)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC, [expr {[info exists ::env(GRID_SPEF)] && $::env(GRID_SPEF) ne {} ? "parasitics [file tail $::env(GRID_SPEF)]" : "placement parasitics"}]"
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

# Report the power of each corner
foreach corner $corners {
  report_power -corner $corner > $out/power_$corner.rpt
  report_power -corner $corner -format json -digits 5 > $out/power_$corner.json
  report_power -corner $corner -highest_power_instances 20 >> $out/power_$corner.rpt
}
report_activity_annotation >> $out/power_typ.rpt

# Read the memories' access energies and the workload's accesses
set energy [dict create]
set stream [open $::env(GRID_ENERGIES)]
while {[gets $stream line] >= 0} {
  if {[string index $line 0] ne "#"} {
    lassign $line cell port corner state joules
    dict set energy $cell $port $corner $state $joules
  }
}
close $stream
set accesses [dict create]
set span_ns [dict create]
set stream [open $::env(GRID_ACCESSES)]
while {[gets $stream line] >= 0} {
  if {[regexp {^# span ns: window (\S+), run (\S+)} $line -> window run]} {
    dict set span_ns window $window
    dict set span_ns run $run
  } elseif {[string index $line 0] ne "#"} {
    set counts [lassign $line path port span]
    dict set accesses $path $port $span $counts
  }
}
close $stream
if {[dict size $span_ns] != 2} {
  error "grid: $::env(GRID_ACCESSES) gives no spans"
}

# Give each memory the higher of the timing engine's power and that of its counted accesses. The timing
# engine weights each access energy of the clock pin by the product of the enables' duties, as if they were
# independent, which undercounts a memory whose enables are high together in only part of the run.
set taken 0
set memories 0
foreach corner $corners {
  set table [open $out/macros_$corner.txt w]
  puts $table "# instance cell engine_w window_access_w run_access_w taken_w"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set cell [get_cells $name]
    set master [[$inst getMaster] getName]
    set engine [lindex [sta::instance_power $cell [sta::find_corner $corner]] 3]
    if {![dict exists $energy $master]} {
      puts $table "$name $master $engine - - $engine"
      continue
    }
    foreach span {window run} {
      set joules 0.0
      dict for {port by_corner} [dict get $energy $master] {
        set key [list $::env(GRID_SCOPE).$name $port $span]
        if {![dict exists $accesses {*}$key]} {
          error "grid: the workload run counted no accesses of $name port $port"
        }
        foreach count [dict get $accesses {*}$key] state {0 1 2 3 4 5 6 7} {
          set joules [expr {$joules + $count * [dict get $by_corner $corner $state]}]
        }
      }
      set access($span) [expr {$joules / ([dict get $span_ns $span] * 1e-9)}]
    }
    set used [expr {max($engine, $access(window))}]
    if {$used > $engine} {
      set_pdnsim_inst_power -inst [$inst getName] -power $used -corner $corner
      incr taken
    }
    incr memories
    puts $table "$name $master $engine $access(window) $access(run) $used"
    puts "grid: $name at $corner: engine [format %.3f [expr {$engine * 1e3}]] mW,\
      accesses [format %.3f [expr {$access(window) * 1e3}]] mW"
  }
  close $table
}
puts $method "memories: $taken of $memories at the two corners take the power of their counted accesses"
close $method

# Give each block the power of its own workload run, corner by corner
if {[info exists ::env(GRID_BLOCK_POWER)] && $::env(GRID_BLOCK_POWER) ne ""} {
  set powers [open $::env(GRID_BLOCK_POWER)]
  while {[gets $powers line] >= 0} {
    lassign $line inst corner watts
    if {[$block findInst $inst] eq "NULL"} {
      error "grid: no block instance $inst"
    }
    set_pdnsim_inst_power -inst $inst -power $watts -corner $corner
    puts "grid: $inst draws [format %.3f [expr {$watts * 1e3}]] mW at the $corner corner"
  }
  close $powers
}

# Solve each rail at each corner and write its network. Both corners draw from the nominal supply, so
# the fast corner's current is its power over 1.2 V, a tenth above that at its own 1.32 V.
foreach corner $corners {
  set_pdnsim_net_voltage -net VDD -voltage $::env(GRID_SUPPLY) -corner $corner
  set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner $corner
  foreach net {VDD VSS} {
    set sources $::env(GRID_SOURCES_$net)
    if {$sources eq "FULL"} {
      analyze_power_grid -net $net -corner $corner -source_type FULL -error_file $out/${net}_$corner.errors
      write_pg_spice -net $net -corner $corner -source_type FULL $out/${net}_$corner.sp
    } else {
      analyze_power_grid -net $net -corner $corner -vsrc $sources -error_file $out/${net}_$corner.errors
      write_pg_spice -net $net -corner $corner -vsrc $sources $out/${net}_$corner.sp
    }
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
puts "grid: wrote the power, the networks of both corners and shapes.txt to $out"
