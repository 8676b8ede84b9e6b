# synthesis
set clock_period 888.889
set abc_load 3.9
# each compare group keeps its own copy of the request and its valid bits, and each entry
# index its own copy of the merge read select
set keep_registers {*u_compare.* *u_merge.fill_select_q*}

# libraries
set flavours {L}

# floorplan
set die_area {0 0 90.0 65.61}
set core_area {1.08 1.08 88.92 64.53}
set utilization_target 0.58
set tap_distance 25

# scan
set scan_domains {clk ring_clk}
set sync_first_stage *sync_stage1*

# placement
set place_density 0.62

# clock tree and repair
# Hold inside the tile reads 4 to 6 ps worse in the top's flat timing than alone, so
# the tile is repaired to 10 ps.
set hold_margin 10
set cts_setup_margin 50
set grt_setup_margin 50
set slew_margin 20
# The routed tile read +0.9 ps of hold at FF, and the top's flat timing reads hold
# inside a tile up to 6 ps worse than the tile alone.
set eco_hold_margin 8
