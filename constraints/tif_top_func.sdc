# clocks
create_clock -name clk -period 888.889 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional mode: the clock muxes pass clk and ring_clk, and the scan flops take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clocks are stopped in this mode. They are held at 0 because they reach the
# tiles' scan_clk pins directly, and the tiles' views cannot show their own clock muxes.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# invalidation port
set_input_delay {*}$core -max 400 [get_ports {inv_valid inv_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {inv_valid inv_data[*]}]
set_output_delay {*}$core -max 400 [get_ports inv_ready]
set_output_delay {*}$core -min 0 [get_ports inv_ready]

# fill port
set_input_delay {*}$core -max 355 [get_ports {fill_valid[*] fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid[*] fill_data[*]}]
set_output_delay {*}$core -max 355 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# target port
set targets [get_ports {target_valid target_cores[*] target_tag[*]}]
set_output_delay {*}$core -max 445 $targets
set_output_delay {*}$core -min 0 $targets

# ring
set_input_delay {*}$ring -max 1800 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 1800 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# resets
# rst_n and ring_rst_n are asynchronous and go straight to their synchronizers.
# Each is bounded to one clk period, which keeps its wire to the first stage short,
# and has no hold check.
set_max_delay 888.889 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# scan ports
# Each chain starts on clk flops. The last chain of every tile and of the top ends
# on ring flops, so its scan_out is timed on ring_clk.
# scan_out carries no function in this mode and nothing captures it, so it gets the
# same short 100 ps budget as scan_in. Its 2.5 ns budget applies in shift mode. The
# tiles' scan_out pins are on the spine, up to 400 um from the west edge.
# scan_in reaches only SI pins, which the flops ignore in this mode, so it gets a short
# 100 ps budget.
set tile_chains [llength [get_pins {u_tile_0/scan_in[*]}]]
set chains [llength [get_ports {scan_out[*]}]]
set ring_ends {}
for {set tile 0} {$tile < 8} {incr tile} {
  lappend ring_ends [expr {$tile * $tile_chains + $tile_chains - 1}]
}
lappend ring_ends [expr {$chains - 1}]
set_input_delay {*}$core -max 100 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]

# The tiles of pairs 1 to 3 take their scan data through up to 460 ps of hold buffers, which
# shift mode needs because those tiles' scan clocks arrive late. In this mode scan_en is held
# at 0, and every scan flop (SDFH) then loads D whatever SI holds, so scan_in reaches no
# flop's state. Its setup check is therefore moved out by one cycle, and the hold check stays
# on the launching edge.
set_multicycle_path 2 -setup -from [get_ports {scan_in[*]}]
set_multicycle_path 1 -hold -from [get_ports {scan_in[*]}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [get_ports "scan_out\[$chain\]"]
  if {$chain in $ring_ends} {
    set_output_delay {*}$ring -max 1800 $port
    set_output_delay {*}$ring -min 0 $port
  } else {
    set_output_delay {*}$core -max 100 $port
    set_output_delay {*}$core -min 0 $port
  }
}

# clock domain crossings
# clk and ring_clk are asynchronous. The top's only path between them is the step of
# its last scan chain from clk flops through a lockup latch to ring flops, whose SI
# keeps its setup check in this mode. It is bounded to one clk period with no hold check.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
