# Workload power of every instance

# Run the grid session, which sets the workload's activity on this level
source flow/grid/grid.tcl

# Write the registers and the cells that drive a clock net
set table [open $out/kinds.txt w]
foreach register $registers {
  puts $table "register [get_full_name $register]"
}
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    puts $table "clock [get_full_name [$pin instance]]"
  }
}
close $table

# Write each instance's power at both corners, fillers and taps left out
set cells [get_cells -filter "ref_name!~sg13g2_fill* && ref_name!~sg13g2_decap* && ref_name!~sg13g2_tap*" *]
foreach corner $corners {
  report_power -corner $corner -instances $cells -digits 6 > $out/instances_$corner.rpt
}
puts "power classes: [llength $cells] instances written to $out"
