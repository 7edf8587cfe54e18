# Top-level flow settings that move chain 18 to pclk, which the stitched placement must contradict

export MAX_ROUTING_LAYER = Metal5
export SCAN_CHAIN_CLOCKS = 16:clk 17:clk 18:pclk 19:pclk
