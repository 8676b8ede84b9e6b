# read after tif_top_func.sdc in flat timing
# Each tile's configuration shadow crosses from ring_clk to clk through a synchronized
# toggle, which the tile's own functional constraints bound. The tile's timing model holds
# no such path, so the top's constraints cannot name it, and flat timing reads it here.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
