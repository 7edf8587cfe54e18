# Partition ports

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Ports are registered next to their pins, except out_ready, which reaches the
# output stage's flip-flops and clock gates through a few gates, the cfg_*
# inputs and mbist_en, which also reach the configuration registers' clock
# gate through a compare with those registers, the test inputs and rst_n. The
# top's flip-flop and route take 5.0 ns of each cycle on both sides, and the
# partition gets the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_budget 5.0
set output_budget 5.0

# Demapper byte stream
set byte_inputs [get_ports {in_valid in_data* in_first in_last in_symbol*}]
set_input_delay {*}$outside -max $input_budget $byte_inputs
set_input_delay {*}$outside -min 0.0 $byte_inputs
set_output_delay {*}$outside -max $output_budget [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# Erasure verdicts
set verdict_inputs [get_ports {vd_valid vd_erased vd_symbol*}]
set_input_delay {*}$outside -max $input_budget $verdict_inputs
set_input_delay {*}$outside -min 0.0 $verdict_inputs

# Decoded stream
set decoded_outputs [get_ports {out_valid out_data*}]
set_output_delay {*}$outside -max $output_budget $decoded_outputs
set_output_delay {*}$outside -min 0.0 $decoded_outputs
set_input_delay {*}$outside -max $input_budget [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# Configuration and events
set_input_delay {*}$outside -max $input_budget [get_ports cfg_*]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_*]
set_output_delay {*}$outside -max $output_budget [get_ports ev_*]
set_output_delay {*}$outside -min 0.0 [get_ports ev_*]

# Scan and memory BIST
set test_inputs [get_ports {test_mode scan_en scan_in* mbist_en}]
set test_outputs [get_ports {scan_out* mbist_done mbist_fail}]
set_input_delay {*}$outside -max $input_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $output_budget $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# Reset
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through the two-flop synchronizer next to the
# pin. Bound its wire to that synchronizer, and in test mode through the bypass to every reset
# pin, to one period of the mode's clock less the setup uncertainty. In shift mode the tester
# drives rst_n at the shift period.
set_max_delay -ignore_clock_latency [expr {$clock_period - 0.26}] -from [get_ports rst_n]
# The synchronizer accepts a release in any cycle, so the port has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
