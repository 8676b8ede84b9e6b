source flow/open.tcl
set_thread_count 8

read_db $out/6_cts.odb
read_corner_views
prepare_timing
free_scan_flop_sizes
set_wire_rc -clock -layer $clock_wire_layer
read_built_constraints constraints/${level}_flow.sdc

# global route
set_routing_stack
pin_access
global_route -congestion_iterations 50 -congestion_report_file $out/reports/7_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set report $out/reports/7_grt_flow.txt
tee -file $report {report_tns -digits 1}
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}

# A level's clock script may strike its balances again on global-route parasitics.
if {$cts_script ne ""} {
  source $cts_script
  if {[llength [info procs grt_after_route]]} {
    grt_after_route
    estimate_parasitics -global_routing
    tee -append -file $report {report_worst_slack -max -digits 1}
    tee -append -file $report {report_worst_slack -min -digits 1}
  }
}

# electrical repair
# Slew and capacitance keep a margin, because the extracted wires load the drivers more.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $out/reports/7_grt_congestion_design.rpt

# Placement estimates read 75 to 150 ps optimistic against the routed wires, so setup
# and hold are repaired again on global-route parasitics. Extraction after detailed
# routing reads another 50 ps slower, which the stage's own margin covers.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
unset_dont_use HB*
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -setup_margin $grt_setup_margin
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $out/reports/7_grt_congestion_hold.rpt

# Rerouting the nets that repair has changed costs up to 45 ps on the merge path, because
# their new wires are estimated until they are routed. Setup is repaired again on the
# rerouted nets, twice.
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -global_routing
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 100
  global_route -start_incremental
  legalize
  global_route -end_incremental -congestion_report_file $out/reports/7_grt_congestion_setup_$round.rpt
}
check_placement -verbose
global_connect

# antennas
check_antennas -report_file $out/reports/7_grt_antennas.txt

# reports
estimate_parasitics -global_routing
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1}
tee -append -file $report {report_checks -path_delay min -group_path_count 5 -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_design_area}
# Without -allow_congestion, global_route stops on any overflow, so a finished stage has none.
stage_summary 7_grt {overflow 0}

write_db $out/7_grt.odb
