# Workload power with another layout's slews

# Run the grid session and write each instance's power and kind
source flow/reports/power_classes.tcl

# Write each instance's cell
set table [open $out/cells.txt w]
foreach cell $cells {
  puts $table "[get_full_name $cell] [get_property $cell ref_name]"
}
close $table

# Write each output pin's activity, wire capacitance and loads, in transitions a second and pF
set table [open $out/outputs.txt w]
foreach pin [get_pins -quiet -of_objects $cells -filter "direction==output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  set loads {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    lappend loads [get_full_name [get_cells -of_objects $load]]
  }
  puts $table "[get_full_name $pin] [lindex [get_property $pin activity] 0] [get_property $net wire_capacitance]\
    [expr {[llength $loads] ? [join $loads ,] : {-}}]"
}
close $table

# Write each input pin's rising and falling slew, in ns
# The slews are the latest over both corners, which are those of the typical corner, the slower one.
set inputs [get_pins -quiet -of_objects $cells -filter "direction==input"]
set table [open $out/slews.txt w]
foreach pin $inputs {
  puts $table "[get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
}
close $table
puts "power attribution: [llength $inputs] input slews written to $out"

if {![info exists ::env(ATTRIBUTION_SLEWS)] || $::env(ATTRIBUTION_SLEWS) eq ""} {
  exit
}

# Read the other layout's slews
set before [dict create]
set stream [open $::env(ATTRIBUTION_SLEWS)]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
    error "power attribution: unparsed line in $::env(ATTRIBUTION_SLEWS): $line"
  }
  dict set before [lindex $line 0] [lrange $line 1 2]
}
close $stream

# Give every register clock pin its slew in the other layout, then report the typical corner
# Every register and memory is in both layouts, so a clock pin without a slew there is an error.
set clock_pins [dict create]
foreach register $registers {
  foreach pin [get_pins -of_objects $register -filter "direction==input"] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set name [get_full_name $pin]
    if {![dict exists $before $name]} {
      error "power attribution: register clock pin $name has no slew in $::env(ATTRIBUTION_SLEWS)"
    }
    lassign [dict get $before $name] rise fall
    set_assigned_transition -corner typ -rise $rise $pin
    set_assigned_transition -corner typ -fall $fall $pin
    dict set clock_pins $name 1
  }
}
report_power -corner typ -instances $cells -digits 6 > $out/instances_clock_slew_typ.rpt
puts "power attribution: [dict size $clock_pins] register clock pins take the other layout's slews"

# Give every other input pin found in both layouts its slew there, then report again
# Where synthesis numbered the cells anew, a name can stand for another cell, so such a level
# takes the registers' own input pins only.
set pins $inputs
if {$::env(ATTRIBUTION_INPUTS) eq "registers"} {
  set pins [get_pins -of_objects $registers -filter "direction==input"]
}
set assigned 0
foreach pin $pins {
  set name [get_full_name $pin]
  if {[dict exists $clock_pins $name] || ![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] rise fall
  set_assigned_transition -corner typ -rise $rise $pin
  set_assigned_transition -corner typ -fall $fall $pin
  incr assigned
}
report_power -corner typ -instances $cells -digits 6 > $out/instances_input_slews_typ.rpt
puts "power attribution: $assigned other input pins take the other layout's slews"
