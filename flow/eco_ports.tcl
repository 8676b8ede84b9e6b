source flow/open.tcl
set_thread_count 8

# A level may repair its port paths once more, in a session of its own on the routed and
# extracted ECO database, so that the budgets' reference register is chosen from the final
# clock arrivals.
if {$eco_port_script eq ""} {
  exit
}
source $eco_port_script

read_db $out/11_eco.odb
set flavours {L SL}
read_corner_views
prepare_timing
read_built_constraints constraints/${level}_${eco_constraints}.sdc
read_spef_corners $out/11_eco.spef

set_routing_stack
remove_fillers
global_route -start_incremental
set changed [eco_port_paths $out/reports/11_port_paths.txt]
legalize
check_placement -verbose
global_route -end_incremental

# A swapped master marks its nets for global route, which drops their detailed wires, so any
# change is routed again.
if {$changed > 0} {
  file delete $out/reports/11_eco_ports_drc.rpt
  detailed_route -output_drc $out/reports/11_eco_ports_drc.rpt -droute_end_iter 64 -verbose 1
  set markers [drc_markers $out/reports/11_eco_ports_drc.rpt]
  if {$markers > 0} {
    write_db $out/11_eco_markers.odb
    error "eco ports: $markers markers left, see $out/reports/11_eco_ports_drc.rpt"
  }
}

set eco_fill_cells $fill_cells
foreach cell $fill_cells {
  lappend eco_fill_cells [regsub {_L$} $cell {_SL}]
}
filler_placement $eco_fill_cells
check_placement -verbose
global_connect

write_db $out/11_eco.odb
write_def $out/11_eco.def
write_verilog $out/11_eco.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/11_eco.spef
read_spef_corners $out/11_eco.spef
set report $out/reports/11_eco_ports_flow.txt
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
