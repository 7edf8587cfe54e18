# Partition boundary, functional mode

# Core clock at the partition's port
# Budgets below count from the clock at the port, as the top sees the partition through its
# timing view. The partition's own constraints count them from the mean register arrival.
create_clock -name clk -period 8.695 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode pins
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Data, configuration, events and test ports
set inputs [get_ports {in_valid in_data* in_first in_last in_symbol* vd_* out_ready cfg_* scan_in*}]
set outputs [get_ports {in_ready out_valid out_data* ev_* scan_out* mbist_done mbist_fail}]
set_input_delay -clock clk -max 5.0 $inputs
set_input_delay -clock clk -min 0.0 $inputs
set_output_delay -clock clk -max 5.0 $outputs
set_output_delay -clock clk -min 0.0 $outputs

# Reset
# rst_n is released through the partition's own two-flop synchronizer, whose wire the
# partition's constraints bound.
set_false_path -from [get_ports rst_n]
