# Top clocks

# Core and APB clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Clock domain crossings
# The register file passes configuration to clk and statistics to pclk through two-flop
# synchronizers, and each transfer register holds still while its handshake runs. Bound every
# path between the two clocks to one core period less the setup uncertainty, so a transfer
# register has settled at its capture flops before the synchronized request or acknowledge
# can load them.
set_max_delay -ignore_clock_latency 8.4 -from [get_clocks pclk] -to [get_clocks clk]
# Same bound for the statistics snapshot and the acknowledge back to pclk.
set_max_delay -ignore_clock_latency 8.4 -from [get_clocks clk] -to [get_clocks pclk]
# The clocks have no phase relation, so a crossing has no hold check. The synchronizers and the
# held transfer registers make any arrival safe.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Same for crossings from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
