# synthesis
set clock_period 888.889
set synth_flatten 1
set abc_load 3.9
set keep_registers {}
set synth_blackboxes {tif_tile}

# libraries
# The tile's views are the abstract that the top writes itself, unless TILE_VIEWS names a
# folder of routed views. Only the slow view is read before the clock tree, as for the cells.
set flavours {L}
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
} elseif {[info exists ::env(BUILD_DIR)]} {
  set tile_views $::env(BUILD_DIR)/abstract
} else {
  set tile_views build/tif_top/abstract
}
set macro_lefs [list $tile_views/tif_tile.lef]
set macro_libs [list $tile_views/tif_tile_SS.lib]

# bump grid
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0

# floorplan
# The west strip holds the top's own cells (about 700 um2 of the 1,200 um2 that the
# top places, the rest being spine repeaters and registers) and the port buffers of
# the 562 west pins. At 24 um it is 3,400 um2, about 20% full.
set tile_pattern u_tile_*
set west_strip 24.0
set column_pitch 100.0
set spine_width 12.0
set channel_min 6.0
set channel_max 12.0
set edge_margin 2.16
set core_margin 2.16
set tile_halo 1.08
set tap_distance 25
set tap_halo [list $tile_halo $tile_halo]

# pins
# Every port is on the west edge, south to north in this order, centred on the spine.
# The scan ports of the tiles' chains and of the top's own are wide interfaces like
# the rest, and their buses run along the spine to the tiles' spine edges.
set west_pin_groups {
  {scan_in*}
  {target_valid target_tag* target_cores*}
  {inv_valid inv_ready inv_data*}
  {clk rst_n ring_clk ring_rst_n test_mode scan_en scan_clk*}
  {fill_valid* fill_ready fill_data*}
  {ring_in_* ring_out_*}
  {scan_out*}
}
set west_pin_layer M4
set west_pin_pitch 0.24
set west_group_gap 1.0
set pin_length 0.2

# power grid
set m5_pitch 5.4
# M6 pairs every 5.4 um put two pairs in the spine between the tile rows. At 10.8 um the
# spine had one, at its north side, and the spine cells on its south side dropped 1.62% on
# VSS with every tile's power added, against 1.6%.
set m6_pitch 5.4
set m7_pitch 10.8
set mesh_pitch 10.0
set mesh_width 1.6

# scan
# The top's own chains sit above the tiles' bits of scan_in and scan_out, so their bit
# numbers are read from the package.
set package_file [open rtl/common/tif_pkg.sv]
set package_text [read $package_file]
close $package_file
regexp {TILE_SCAN_CHAINS = (\d+);} $package_text -> tile_chains
regexp {TOP_SCAN_CHAINS = (\d+);} $package_text -> top_chains
regexp {TILES = (\d+);} $package_text -> tile_count
set scan_chain_bits {}
for {set bit 0} {$bit < $top_chains} {incr bit} {
  lappend scan_chain_bits [expr {$tile_count * $tile_chains + $bit}]
}
set scan_domains {clk ring_clk}
set sync_first_stage *sync_stage1*

# placement, clock tree and routing
# Setup, hold and slew are repaired on estimated wires. The routed top read up to 28 ps
# worse in hold and 14% over in slew on the long return wires (one D pin at 325.9 ps
# against 320), so the repairs keep margins.
set place_density 0.60

# The register tree's clusters are kept small, so that each leaf buffer sits among
# its registers and the clock pins see less than 60 ps at TT. The builder clusters sinks
# only on nets of more than 200, and the top's register net has 199, so its H-tree's
# branches decide the leaves. The registers crowd the west strip and thin out along the
# spine, and at the builder's default branch capacity (0.6 of a region's sinks) the
# spine's registers from x = 108 to 177 um shared one leaf driven from x = 92 um
# (139.5 ps at TT once routed). At 0.8 each branch takes the sinks nearest to it, and no
# leaf of the register tree spans more than 40 um (run record Top register tree).
set cts_sink_args {-sink_clustering_size 10 -sink_clustering_max_diameter 30 -clustering_unbalance_ratio 0.8}
# Leaves of more than 12 sinks or more than 20 um of sink box (width plus height) are split
# by the tree stage (flow/tif_top/tile_clock.tcl).
set clock_leaf_max_sinks 12
set clock_leaf_max_span 20.0

# the tiles' clk tree along the spine, built and balanced by cts_script
set cts_script flow/tif_top/tile_clock.tcl
set tile_clock_port clk
set tile_clock_pin clk
set tile_clock_buffer BUFx12_ASAP7_75t_L
set tile_column_clock_pins {ring_clk scan_clk}
set clock_port_buffers {ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set tile_clock_delay_buffer BUFx4_ASAP7_75t_L
set tile_clock_trunk_step 70.0
set tile_clock_root_offset 3.0
set tile_clock_tolerance 12.0
# The top's registers take clk a little before the tiles' own, which gives the forward hops
# into the tiles (the spine's tightest paths) some of the difference. The balance is struck
# at the tree stage and again on global-route parasitics, where the sides read 60 ps apart
# from their placement estimates (run record Top register tree). The port registers of both
# sides must stay within 44.4 ps of their common mean: the top's spread over about 24 ps
# either side of its own mean, and the tiles' columns over 27 ps, so the offset stays small.
set tile_clock_offset -10.0
set tile_clock_functional {test_mode scan_en}

# The routed ECO sets a floor under every register of the top and every tile of each clock,
# below the top's latest register (run record Top register tree). The port-register window is
# 44.4 ps either side of the mean, in flat timing over the registers at the tile pins of both
# levels, and in the top's sign-off over the 338 registers at the top's own ports. Both kinds
# are held within 35 ps of the top's latest, and a reading leaves a register less than one
# step below its floor. At 62 ps, with the registers at the top's ports under the looser
# floor of the rest, those spread over 98 ps in a trial build, and 44 lay up to 56.2 ps from
# their mean at SS. Each buffer also delays the launch of the register's own paths: the lane
# targets' into the tiles had the least slack (+63 ps at SS in that build), and the outputs,
# which the port-path step then holds to its margin (flow/tif_top/port_paths.tcl). The top's
# other registers need only come near the flat timing's reference for the port budgets, the
# registers' mean over both levels. The step is a BUFx4 with a short wire at SS.
set clock_balance_clocks {clk ring_clk}
set clock_balance_top_spread 35.0
set clock_balance_port_patterns {inv_* fill_* target_*}
set clock_balance_other_spread 80.0
set clock_balance_tile_lead 18.0
set clock_balance_step 20.0
# the routed ECO's readings of the balance, each after the reroute of the last one's buffers
set clock_balance_passes 5
set setup_margin 0
set cts_setup_margin 50
set grt_setup_margin 50
set slew_margin 45
set hold_margin 30
# The routed ECO repairs hold on the flow's constraints, which time both modes at once:
# with the functional ones alone, the tiles' scan_in of pair 1 kept -30.1 ps of hold at
# FF in shift after routing, against the margin that the tree stage's scan hold buffers
# had on estimated wires. The margin covers the tile view's hold at FF, which flat timing
# read up to 19.3 ps worse (fill_data[68] at -0.8 ps flat with the top at a 10 ps margin).
set eco_constraints flow
set eco_hold_margin 20

# Flat timing counts the port budgets from a tile register some 54 ps after the top's own
# reference at SS, so the routed ECO asks that lead, found on its own netlist, and 10 ps
# more of the input paths (flow/tif_top/port_paths.tcl).
set eco_port_script flow/tif_top/port_paths.tcl
set port_path_inputs {inv_valid inv_data[*] fill_valid[*] fill_data[*]}
set port_path_outputs {inv_ready fill_ready target_valid target_tag[*] target_cores[*]}
set port_path_margin 10.0
set min_routing_layer M2
set max_routing_layer M7

# Repair after global route puts repeaters along wires that pass over the tiles or
# through the edge strips, up to 67 um from the nearest row in the spine, and no rows
# are left in the column channels or the edge strips. Legalization may move a cell
# that far (100 um along x, 75 um along y), where the default (27 um) left 14
# repeaters without a place, and 40 um along y two.
set placement_displacement {100 75}

# delay cells ahead of the tiles' scan_in pins, with their delay at SS and FF
# Buffers are used rather than hold cells, which are far slower on a falling edge at SS
# and so use up the functional budget on scan_in before FF hold is met.
set scan_hold_cell BUFx2_ASAP7_75t_L
set scan_hold_delay_slow 22
set scan_hold_delay_fast 13
