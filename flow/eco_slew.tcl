source flow/open.tcl
set_thread_count 8

# The loads that still see too slow an edge at any corner sit at the far end of a few wide
# nets, where a stronger driver no longer helps. Each such net gets one buffer that takes
# over its late loads, and only the nets that changed are routed again.
read_db $out/10_eco.odb
set flavours {L SL}
read_corner_views
prepare_timing
read_built_constraints constraints/${level}_${eco_constraints}.sdc
read_spef_corners $out/9_final.spef

set block [ord::get_db_block]
set late_loads [dict create]
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    set name [lindex $line 0]
    if {![regexp {/} $name] || [llength [get_pins -quiet $name]] == 0} {
      continue
    }
    # Only loads move behind the new buffer. A driver's own pin is reported too when its
    # edge is slow, and as a load pin of insert_buffer it shorted the buffer's output to
    # the driver (two drivers, an undriven buffer input) on the top.
    if {[get_property [get_pins $name] direction] ne "input"} {
      continue
    }
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    dict lappend late_loads $net $name
  }
}

set_routing_stack
remove_fillers
global_route -start_incremental

# A level's clock script may balance its trees again on the routed wires.
if {$cts_script ne ""} {
  source $cts_script
  if {[llength [info procs eco_clock_balance]]} {
    eco_clock_balance $out/reports/11_clock_balance.txt
  }
}

set split 0
foreach net [dict keys $late_loads] {
  set pins [lsort -unique [dict get $late_loads $net]]
  set xs 0.0
  set ys 0.0
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set micron [$block getDbUnitsPerMicron]
  set location [list [expr {$xs / [llength $pins] / $micron}] [expr {$ys / [llength $pins] / $micron}]]
  set inserted [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins [get_pins $pins] -location $location \
    -buffer_name eco_slew_buffer_$split -net_name eco_slew_net_$split]
  # The wire to reroute is the one from the old driver, now ending at the new buffer. It is
  # found from the buffer's input, since insert_buffer may rename the net that it splits
  # and the buffer.
  set buffer [$block findInst [get_full_name $inserted]]
  set driver_net [[$buffer findITerm A] getNet]
  if {[$driver_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$driver_net getWire]
  }
  puts "eco: $net split, [llength $pins] late loads to [$buffer getName]"
  incr split
}

# Hold inside a block reads a few ps worse in the flat timing of the hierarchy than in
# the block alone, so a routed block is repaired to a margin of its own here.
if {$eco_hold_margin > 0} {
  unset_dont_use HB*
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
}

legalize
check_placement -verbose
global_route -end_incremental

proc eco_detailed_route {} {
  global out
  file delete $out/reports/11_eco_drc.rpt
  detailed_route -output_drc $out/reports/11_eco_drc.rpt -droute_end_iter 64 -verbose 1
  set markers [drc_markers $out/reports/11_eco_drc.rpt]
  if {$markers > 0} {
    write_db $out/11_eco_markers.odb
    error "eco: $markers markers left, see $out/reports/11_eco_drc.rpt"
  }
}
eco_detailed_route

# The nets that lost a load to a delay buffer are routed again and move by tens of ps, so the
# balance is read again on their extracted wires, and struck again in whole buffers, until no
# buffer is added.
if {$cts_script ne "" && [llength [info procs eco_clock_balance]]} {
  for {set pass 2} {$pass <= $clock_balance_passes} {incr pass} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/11_eco_balance.spef
    read_spef_corners $out/11_eco_balance.spef
    global_route -start_incremental
    set added [eco_clock_balance $out/reports/11_clock_balance_$pass.txt 0.0]

    # Once the balance holds, hold is repaired again on these routed wires, since the delay
    # buffers moved the capture of the registers behind them.
    if {$added == 0 && $eco_hold_margin > 0} {
      repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
    }
    legalize
    check_placement -verbose
    global_route -end_incremental
    puts "eco: clock balance pass $pass, $added delay buffers"
    eco_detailed_route
    if {$added == 0} {
      break
    }
  }
  if {$added > 0} {
    error "eco: the clock balance still added $added delay buffers in pass $clock_balance_passes"
  }
  file delete $out/11_eco_balance.spef
}

# SLVT cells need SLVT fillers beside them, so both flavours of filler are offered.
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
set report $out/reports/11_eco_flow.txt
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
