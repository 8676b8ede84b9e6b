source flow/open.tcl

read_db $out/4_scan.odb
read_timing_views
prepare_timing
free_scan_flop_sizes
read_sdc constraints/${level}_flow.sdc

# global placement
global_placement -timing_driven -density $place_density

# scan chains
source flow/stitch.tcl

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# legalization
legalize
optimize_mirroring

# setup repair at SS
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
legalize
check_placement -verbose

# reports
estimate_parasitics -placement
set report $out/reports/5_place_flow.txt
tee -file $report {report_worst_slack -max}
tee -append -file $report {report_tns}
tee -append -file $report {report_clock_min_period}
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout}}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $report {report_design_area}

# port buffers and repair cells have no supply connections until this
global_connect

write_db $out/5_place.odb
write_verilog $out/5_place.v
