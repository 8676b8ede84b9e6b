source flow/open.tcl
set_thread_count 8

read_db $out/5_place.odb
read_corner_views
prepare_timing
free_scan_flop_sizes
read_sdc constraints/${level}_flow.sdc

# clock trees
# The platform estimates clock wires at 51 ohm/um, close to M2. The trees are routed
# on M4 and M5, so they are built and timed with M5's resistance.
set_wire_rc -clock -layer $clock_wire_layer
repair_clock_inverters
if {$cts_script ne ""} {
  source $cts_script
  cts_before_tree
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -buf_list $cts_buffers -root_buf $cts_root_buffer {*}$cts_sink_args
if {$cts_script ne ""} {
  cts_after_tree
}
estimate_parasitics -placement
legalize
# Port budgets move to the registers' mean clock arrival once the tree exists, so the
# SDC is read again before any repair.
read_built_constraints constraints/${level}_flow.sdc
estimate_parasitics -placement
tee -file $out/reports/6_cts_tree.txt {report_clock_skew}
tee -append -file $out/reports/6_cts_tree.txt {report_clock_latency}

# setup repair at SS
# The routed wires read 75 to 150 ps slower than these estimates on the merge path, so
# the tree stage repairs to a margin of its own.
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
legalize
# hold repair at SS and FF
# The hold buffers (HB) are barred from synthesis, where ABC would use them to buffer
# fanout, and are freed here, where they are the cheapest delay.
unset_dont_use HB*
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $cts_setup_margin
legalize
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set report $out/reports/6_cts_flow.txt
tee -file $report {report_tns -digits 1}
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $report {report_checks -path_delay min -group_path_count 5 -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_design_area}
stage_summary 6_cts {}

write_db $out/6_cts.odb
