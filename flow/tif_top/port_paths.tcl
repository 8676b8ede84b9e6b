# Flat timing counts the port budgets from the mean clock arrival over both levels, which lies
# some 54 ps after the top's own reference at SS, so input paths that pass the top's sign-off
# can miss there. Each register that an input reaches with less setup slack than that lead,
# plus port_path_margin, loses the hold buffers on its worst path where hold allows, and the
# path's other cells then go to SLVT, whose masters keep the LVT footprints and pins. Hold is
# read afresh after every change and kept at the ECO's margin.

# The lead is that of flat timing's reference register, found on this ECO's netlist by
# flow/tif_top/flat_reference.tcl, over this session's own, both late at SS.
proc port_path_lead {report} {
  set file $::out/reports/11_flat_reference.tsv
  if {![file readable $file]} {
    error "port paths: no $file"
  }
  set stream [open $file]
  lassign [split [string trim [read $stream]] \t] clock flat_pin flat_early flat_late
  close $stream
  if {$clock ne "clk" || ![string is double -strict $flat_late]} {
    error "port paths: $file gives no late arrival of clk"
  }
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    error "port paths: [llength $chosen] reference pins of clk in this session"
  }
  set pin $::clock_arrival::chosen([lindex $chosen 0])
  set edge [sta::time_sta_ui [lindex [[get_clocks clk] waveform] 0]]
  set own_late [expr {[get_property $pin arrival_max_rise] - $edge}]
  set lead [expr {$flat_late - $own_late}]
  puts $report [format "flat reference %s at %.1f ps, this session's %s at %.1f ps, lead %.1f ps" \
    $flat_pin $flat_late [get_full_name $pin] $own_late $lead]
  return $lead
}

# the cells along a path
proc port_path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    lappend cells [get_cells -of_objects $pin]
  }
  return $cells
}

proc cell_pin {cell port} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  error "port paths: [get_full_name $cell] has no pin $port"
}

# the fast delay of a buffer, the larger of its rising and falling edges
proc buffer_fast_delay {cell} {
  set delay 0.0
  foreach edge [get_timing_edges -from [cell_pin $cell A] -to [cell_pin $cell Y]] {
    foreach property {delay_min_rise delay_min_fall} {
      set value [get_property $edge $property]
      if {[string is double -strict $value] && $value > $delay} {
        set delay $value
      }
    }
  }
  return $delay
}

# the slow delay of a buffer, the smaller of its edges
proc buffer_slow_delay {cell} {
  set delay ""
  foreach edge [get_timing_edges -from [cell_pin $cell A] -to [cell_pin $cell Y]] {
    foreach property {delay_max_rise delay_max_fall} {
      set value [get_property $edge $property]
      if {[string is double -strict $value] && ($delay eq "" || $value < $delay)} {
        set delay $value
      }
    }
  }
  return [expr {$delay eq "" ? 0.0 : $delay}]
}

proc port_path_ps {time} {
  if {![string is double -strict $time]} {
    return -
  }
  return [format %.1f $time]
}

# Each register short of setup from an input, with its slack and the cells of its worst
# path. Everything is read before the next timing query, which frees the paths.
proc short_port_paths {inputs lead} {
  set short {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $lead] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      continue
    }
    lappend short [list $end [get_property $path slack] [port_path_cells $path]]
  }
  return $short
}

proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin]
}

# the worst hold slack through a cell's outputs
proc output_hold {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set value [get_property $pin slack_min]
    if {[string is double -strict $value] && ($worst eq "" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

proc eco_port_paths {report_file} {
  set block [ord::get_db_block]
  set margin $::eco_hold_margin
  set inputs [get_ports $::port_path_inputs]
  set report [open $report_file w]
  set lead [expr {[port_path_lead $report] + $::port_path_margin}]
  puts $report "inputs [llength $inputs], setup slack wanted $lead ps, hold margin $margin ps"

  # hold buffers on the short paths, by name, since a removed one is gone from later lists
  set removed 0
  set short [short_port_paths $inputs $lead]
  puts $report "[llength $short] registers short of setup"
  set buffers {}
  foreach entry $short {
    lassign $entry end slack cells
    foreach cell $cells {
      if {[string match HB* [get_property $cell ref_name]]} {
        lappend buffers [list [get_full_name $end] $slack [get_full_name $cell]]
      }
    }
  }
  set gone {}
  foreach candidate $buffers {
    lassign $candidate end slack name
    if {[dict exists $gone $name]} {
      continue
    }
    set buffer [$block findInst $name]
    set cell [get_cells $name]
    set hold [output_hold $cell]
    set fast [buffer_fast_delay $cell]
    set slow [buffer_slow_delay $cell]
    if {$hold eq "" || $hold - $fast < $margin} {
      puts $report [format "  %-50s keeps %s (%s ps slow, %s ps fast), hold %s ps" $end $name \
        [port_path_ps $slow] [port_path_ps $fast] [port_path_ps $hold]]
      continue
    }
    puts $report [format "  %-50s %s ps setup, removes %s (%s ps slow, %s ps fast), hold %s ps" $end \
      [port_path_ps $slack] $name [port_path_ps $slow] [port_path_ps $fast] [port_path_ps $hold]]
    # the loads move to the buffer's input net, whose wire is routed again
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach net [list $input_net $output_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach load [$output_net getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    dict set gone $name 1
    incr removed
  }

  # The merged nets have no extracted wire now, so their paths read a few ps early.
  # Each cell of a path still short goes to SLVT, and back where hold falls below the margin.
  set swapped 0
  foreach entry [short_port_paths $inputs $lead] {
    lassign $entry end slack cells
    set count 0
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set twin [slvt_master $inst]
      if {$twin eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      $inst swapMaster $twin
      if {[output_hold $cell] < $margin} {
        $inst swapMaster $master
        continue
      }
      incr count
    }
    incr swapped $count
    puts $report [format "  %-50s %s ps setup, %d cells to SLVT" [get_full_name $end] [port_path_ps $slack] $count]
  }

  foreach entry [short_port_paths $inputs $lead] {
    lassign $entry end slack
    puts $report [format "  %-50s %s ps setup after the repair" [get_full_name $end] [port_path_ps $slack]]
  }

  # The output paths and the hops into the tiles start at registers that the clock balance may
  # have delayed, and the top alone times them as its sign-off does. Flat timing counts the
  # output budgets from its later reference and reads those with more slack. Each is held to
  # port_path_margin, its cells going to SLVT where hold allows: the release run of commit
  # 22d50d7 missed setup by 21.8 ps at SS from the delayed lane_target registers into the tiles.
  foreach {label targets} [list outputs [get_ports $::port_path_outputs] "tile pins" [get_pins -filter "direction == input" $::tile_pattern/*]] {
    set short {}
    foreach path [find_timing_paths -to $targets -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $::port_path_margin] {
      lappend short [list [get_property $path endpoint] [get_property $path slack] [port_path_cells $path]]
    }
    puts $report "$label [llength $targets], setup slack wanted $::port_path_margin ps, [llength $short] short"
    foreach entry $short {
      lassign $entry end slack cells
      set count 0
      foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
          continue
        }
        set twin [slvt_master $inst]
        if {$twin eq "NULL"} {
          continue
        }
        set master [$inst getMaster]
        $inst swapMaster $twin
        if {[output_hold $cell] < $margin} {
          $inst swapMaster $master
          continue
        }
        incr count
      }
      incr swapped $count
      puts $report [format "  %-50s %s ps setup, %d cells to SLVT" [get_full_name $end] [port_path_ps $slack] $count]
    }
    foreach path [find_timing_paths -to $targets -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $::port_path_margin] {
      puts $report [format "  %-50s %s ps setup after the repair" [get_full_name [get_property $path endpoint]] \
        [port_path_ps [get_property $path slack]]]
    }
  }

  puts $report "$removed hold buffers removed, $swapped cells to SLVT"
  close $report
  return [expr {$removed + $swapped}]
}
