source flow/open.tcl

read_db $out/6_cts.odb
read_corner_views
prepare_timing
set_wire_rc -clock -layer $clock_wire_layer
read_built_constraints constraints/${level}_flow.sdc
estimate_parasitics -placement

# The scan clocks of tile pairs 1 to 3 reach the tiles up to 330 ps after their pins, and
# the tiles add their own tree, so scan data from the edge is up to 460 ps early at SS
# and 360 ps at FF. Hold repair at the tree stage can stop short of the margin on these
# pins, so each pin still short gets buffers here, sized from its hold slack at both corners.
proc hold_slack {pin corner} {
  set worst 1e9
  foreach path [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set delay_cell $scan_hold_cell
set cell_delay [dict create slow $scan_hold_delay_slow fast $scan_hold_delay_fast]
set pins [get_pins $tile_pattern/scan_in*]
set inserted 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set short 0
  foreach pin $pins {
    set cells 0
    foreach corner {slow fast} {
      set missing [expr {$hold_margin - [hold_slack $pin $corner]}]
      if {$missing > 0} {
        set cells [expr {max($cells, int(ceil($missing / [dict get $cell_delay $corner])))}]
      }
    }
    if {$cells > 0} {
      incr short
    }
    for {set cell 0} {$cell < $cells} {incr cell} {
      insert_buffer -load_pins $pin -buffer_cell $delay_cell \
        -buffer_name scan_hold_$inserted -net_name scan_hold_net_$inserted
      incr inserted
    }
  }
  puts "scan_hold: pass $pass, $short pins short of the margin, $inserted delay cells in all"
  if {$short == 0} {
    break
  }
  estimate_parasitics -placement
}

legalize
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
set report $out/reports/6_scan_hold.txt
tee -file $report {report_worst_slack -min -digits 1}
foreach pin $pins {
  tee -append -file $report [list puts [format "%-24s %8.1f %8.1f" [get_full_name $pin] \
    [hold_slack $pin slow] [hold_slack $pin fast]]]
}

write_db $out/6_cts.odb
