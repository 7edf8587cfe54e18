# Line partition power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal5 straps run narrow in the middle of a row, clear of the rails, so
# that the stacked vias from the rails to TopMetal1 keep their spacing to a
# strap of the other net. The rails' own resistance sets most of the drop,
# so the TopMetal1 straps, which are the partition's supply pins, repeat
# every 30.24 um for each net.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 90.72 -spacing 44.36 -offset 1.39
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 30.24 -spacing 12.92 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros' supply pins run upright on Metal4 over their whole height;
# Metal5 straps across them join the pins to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -pitch 30.24 -spacing 13.32 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
