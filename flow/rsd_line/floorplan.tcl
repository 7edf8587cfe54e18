# Floorplan hook

# Place the outline, macros, keep-outs and pin window
source $::env(LINE_FLOORPLAN_TCL)

# Swap in the scan flops before the power grid is built
source [file join [file dirname [info script]] scan_replace.tcl]
