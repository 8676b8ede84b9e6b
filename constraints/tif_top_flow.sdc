# clocks
create_clock -name clk -period 888.889 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
for {set phase 0} {$phase < 4} {incr phase} {
  set rise [expr {$phase * 1250}]
  create_clock -name scan_clk$phase -period 5000 -waveform [list $rise [expr {$rise + 2500}]] \
    [get_ports scan_clk$phase]
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Every clock mux carries a scan clock beside its functional clock. test_mode
# selects one side and never changes within a mode, so no path runs between them.
set_clock_groups -logically_exclusive -group {clk ring_clk} -group {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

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

# invalidation, fill and target ports
set_input_delay {*}$core -max 400 [get_ports {inv_valid inv_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {inv_valid inv_data[*]}]
set_output_delay {*}$core -max 400 [get_ports inv_ready]
set_output_delay {*}$core -min 0 [get_ports inv_ready]
set_input_delay {*}$core -max 355 [get_ports {fill_valid[*] fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid[*] fill_data[*]}]
set_output_delay {*}$core -max 355 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]
set_output_delay {*}$core -max 445 [get_ports {target_valid target_cores[*] target_tag[*]}]
set_output_delay {*}$core -min 0 [get_ports {target_valid target_cores[*] target_tag[*]}]

# ring
set_input_delay {*}$ring -max 1800 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 1800 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# resets
# The asynchronous resets are bounded to one clk period with no hold check, as in
# the functional mode.
set_max_delay 888.889 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# test interface
# test_mode and scan_en are left free here, unlike in the sign-off modes, so that
# repair sees the shift paths through the clock gates as well as the functional ones.
# Each scan port carries its shift budget and, added to it, its functional one, as the
# two sign-off modes time them. The functional one counts from the mean arrival and has
# the functional mode's two-cycle setup check on scan_in (SI is ignored while scan_en is
# 0, and the bench drives noise on scan_in outside shift). From the clock pin its hold
# check asked for the whole clock latency (over 550 ps at SS) of delay cells on every
# scan_in, and with one cycle its setup check could not hold the up to 430 ps of shift
# hold buffers ahead of a tile 400 um along the spine.
# The top's own chains end on registers that take scan_clk0 some 80 ps before the tiles
# of pair 0 (shift SS), and the flat timing of the whole design counts scan_clk0's budgets
# from the mean over both. Their scan_out hold is therefore repaired against 85 ps more.
set tile_chains [llength [get_pins {u_tile_0/scan_in[*]}]]
set chains [llength [get_ports {scan_in[*]}]]
set ring_ends {}
for {set tile 0} {$tile < 8} {incr tile} {
  lappend ring_ends [expr {$tile * $tile_chains + $tile_chains - 1}]
}
lappend ring_ends [expr {$chains - 1}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set phase [expr {$chain < 8 * $tile_chains ? $chain / $tile_chains / 2 : 0}]
  set clock [at_mean_arrival scan_clk$phase]
  set input [get_ports "scan_in\[$chain\]"]
  set output [get_ports "scan_out\[$chain\]"]
  set_input_delay {*}$clock -max 2500 $input
  set_input_delay {*}$clock -min 0 $input
  set_output_delay {*}$clock -max 2500 $output
  set_output_delay {*}$clock -min [expr {$chain < 8 * $tile_chains ? 0 : -85}] $output
  set_input_delay {*}$core -max 100 -add_delay $input
  set_input_delay {*}$core -min 0 -add_delay $input
  set_multicycle_path 2 -setup -from $input -to [get_clocks clk]
  set_multicycle_path 1 -hold -from $input -to [get_clocks clk]
  if {$chain in $ring_ends} {
    set_output_delay {*}$ring -max 1800 -add_delay $output
    set_output_delay {*}$ring -min 0 -add_delay $output
  } else {
    set_output_delay {*}$core -max 100 -add_delay $output
    set_output_delay {*}$core -min 0 -add_delay $output
  }
}

# In shift, the functional ports are timed on the top's phase as well, as the shift mode
# times them. Without these budgets no repair sees the ring outputs' hold in shift. The
# outputs' hold counts 85 ps more, for the same reason as the top's own scan_out
# (ring_out_frame read -10.3 ps at shift FF in flat timing, +42.2 ps in the top alone).
set scan [at_mean_arrival scan_clk0]
set functional_inputs [get_ports {inv_valid inv_data[*] fill_valid[*] fill_data[*] ring_in_data[*] ring_in_frame}]
set functional_outputs [get_ports {inv_ready fill_ready target_valid target_cores[*] target_tag[*] ring_out_data[*] ring_out_frame}]
set_input_delay {*}$scan -max 2500 -add_delay $functional_inputs
set_input_delay {*}$scan -min 0 -add_delay $functional_inputs
set_output_delay {*}$scan -max 2500 -add_delay $functional_outputs
set_output_delay {*}$scan -min -85 -add_delay $functional_outputs

# test_mode and scan_en are static in each mode, so they get no clock and no hold check.
# Timed from scan_clk0 they would meet the later phases of tile pairs 1 to 3 and take over
# setup repair. They are bounded to half a scan period instead, which covers the tile's own
# enable tree and still gets the top's trees buffered.
set_max_delay 2500 -from [get_ports {test_mode scan_en}]
set_false_path -hold -from [get_ports {test_mode scan_en}]

# clock domain crossings
# Bounded to one clk period with no hold check, as in the functional mode.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
