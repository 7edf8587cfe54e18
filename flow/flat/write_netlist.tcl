# Netlist of a routed or placed database

# Read Liberty before the database, since without it the estimates below are written in the wrong units
foreach lib $::env(NETLIST_LIBS) {
  read_liberty $lib
}
read_db $::env(NETLIST_DB)

# Leave out cells without signal pins, so that antenna diodes stay in as the extraction saw them
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_VERILOG)
puts "flat: wrote $::env(NETLIST_VERILOG) without the [llength $physical] cell types that have no signal pins"

# Estimate the wires from the placement, where the database has no routes yet
if {[info exists ::env(NETLIST_ESTIMATE_SPEF)] && $::env(NETLIST_ESTIMATE_SPEF) ne ""} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(NETLIST_ESTIMATE_SPEF)
  puts "flat: wrote placement estimates $::env(NETLIST_ESTIMATE_SPEF)"
}
