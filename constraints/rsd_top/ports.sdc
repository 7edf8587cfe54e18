# Top ports

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Demapper byte and error streams
set demapper_inputs [get_ports {dm*_byte_valid dm*_byte_data* dm*_byte_first dm*_byte_last dm*_byte_align dm*_err_*}]
set demapper_outputs [get_ports dm*_byte_ready]
set_input_delay {*}$core_outside -max 3.1 $demapper_inputs
set_input_delay {*}$core_outside -min 0.0 $demapper_inputs
set_output_delay {*}$core_outside -max 3.1 $demapper_outputs
set_output_delay {*}$core_outside -min 0.0 $demapper_outputs

# Framer stream
set framer_outputs [get_ports {fr_valid fr_data*}]
set_output_delay {*}$core_outside -max 4.7 $framer_outputs
set_output_delay {*}$core_outside -min 0.0 $framer_outputs
set_input_delay {*}$core_outside -max 4.7 [get_ports fr_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports fr_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Mode pins, scan chains and memory BIST
# Chains 0 to 18 shift on clk, chain 19 on pclk.
set core_test_inputs [get_ports {test_mode scan_en mbist_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_test_outputs [get_ports {mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core_outside -max 3.1 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 3.1 $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$apb_outside -max 3.1 [get_ports {scan_in[19]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_outside -max 3.1 [get_ports {scan_out[19]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[19]}]

# Resets
# rst_n is asserted asynchronously and released through two-flop synchronizers, the top's own
# and one in each partition. Bound its wire to them, and in test mode through the bypass to every
# reset pin, to one period of the mode's core clock less the setup uncertainty. In shift mode the
# tester drives rst_n at the shift period.
set_max_delay -ignore_clock_latency [expr {$core_period - 0.26}] -from [get_ports rst_n]
# A synchronizer accepts the release in any cycle, so rst_n has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# presetn is released through the APB domain's own synchronizer. It gets the same bound as rst_n,
# so that one figure covers both resets in every mode.
set_max_delay -ignore_clock_latency [expr {$core_period - 0.26}] -from [get_ports presetn]
# The synchronizer accepts the release in any cycle, so presetn has no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]
