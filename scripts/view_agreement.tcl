proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set session [setting SESSION]
set mode [setting MODE]
set corner [setting CORNER]
set check [setting CHECK]
set out [setting OUT]
if {$session ni {flat top wrapper} || $mode eq "" || $corner eq "" || $check ni {setup hold} || $out eq ""} {
  error "give SESSION (flat, top or wrapper), MODE, CORNER, CHECK (setup or hold) and OUT"
}
set side [dict get {setup max hold min} $check]
puts "view_agreement: $session $mode $check $corner"

proc need_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "no file $file"
    }
  }
}

proc ps {value} {
  return [format %.2f $value]
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc check_annotation {} {
  with_output_to_variable annotation {
    report_parasitic_annotation
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no parasitic annotation count"
  }
  if {$unannotated || $partial} {
    error "$unannotated drivers unannotated, $partial partially annotated"
  }
}

# Fill, decap and tap cells have no Liberty and link as black boxes without pins. Any other
# cell without a view would leave its paths untimed. The enable and test pins of the clock
# gates are set to don't-care, because OpenSTA passes no rising edge through a gate that
# test_mode holds open.
proc link_checks {cells} {
  set known {}
  set unlinked {}
  set free {}
  foreach inst $cells {
    if {[get_property $inst is_hierarchical]} continue
    set ref [get_property $inst ref_name]
    if {![dict exists $known $ref]} {
      dict set known $ref [llength [get_lib_cells -quiet */$ref]]
    }
    if {![dict get $known $ref]} {
      if {[llength [get_pins -quiet -of_objects $inst]]} {
        dict set unlinked $ref 1
      }
      continue
    }
    if {![get_property $inst is_clock_gate]} continue
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ne "input"} continue
      set port [lindex [get_lib_pins */$ref/[get_property $pin lib_pin_name]] 0]
      if {![get_property $port is_clock]} {
        lappend free $pin
      }
    }
  }
  if {[dict size $unlinked]} {
    error "cells without Liberty: [join [dict keys $unlinked] {, }]"
  }
  suppress_msg 1521
  if {[llength $free]} {
    set_logic_dc $free
  }
  puts "view_agreement: [llength $free] clock gate pins set to don't-care"
}

proc budget_clock {path_end property} {
  set clock [get_property $path_end $property]
  return [expr {$clock in {NULL ""} ? "unclocked" : [get_name $clock]}]
}

# worst path of the given search, as slack, startpoint, endpoint and the clock of its budget
# at a top port at either end, or "-"
proc worst_path {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e9} continue
    if {$worst ne "" && $slack >= [lindex $worst 0]} continue
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set start_clock [expr {[get_property $start is_port] ? [budget_clock $end startpoint_clock] : "-"}]
    set end_clock [expr {[get_property $finish is_port] ? [budget_clock $end endpoint_clock] : "-"}]
    set worst [list $slack [plain_name $start] [plain_name $finish] $start_clock $end_clock]
  }
  return $worst
}

# The budgets' reference pins, each with its clock's early and late arrival from the clock's
# rising edge. A clock that reaches none of the session's registers has no reference pin and
# its budgets count from the edge.
proc reference_rows {} {
  set rows {}
  set referenced {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    set clock [lindex [split $key ,] 0]
    if {[dict exists $referenced $clock]} {
      error "$clock has two reference pins"
    }
    dict set referenced $clock 1
    set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
    set early [expr {[get_property $pin arrival_min_rise] - $edge}]
    set late [expr {[get_property $pin arrival_max_rise] - $edge}]
    lappend rows [list reference $clock [plain_name $pin] [ps $early] [ps $late]]
  }
  return $rows
}

proc write_rows {rows} {
  global out session mode check corner
  set stream [open $out w]
  puts $stream [join [list session $session $mode $check $corner] \t]
  foreach row $rows {
    puts $stream [join $row \t]
  }
  puts $stream end
  close $stream
}

source flow/platform.tcl
set libs [concat [corner_libs $corner L] [corner_libs $corner SL]]
suppress_msg 1212

set tile_groups {
  req {req_valid req_data[*]}
  fill {fill_valid fill_data[*]}
  hit_cores {hit_cores[*]}
  ready ready
  rst rst
  ring_rst ring_rst
  ring_in {ring_in_frame ring_in_data[*]}
  ring_out {ring_out_frame ring_out_data[*]}
  scan_in {scan_in[*]}
  scan_out {scan_out[*]}
}
set port_groups {
  inv {inv_valid inv_data[*]}
  inv_ready inv_ready
  fill {fill_valid[*] fill_data[*]}
  fill_ready fill_ready
  target {target_valid target_tag[*] target_cores[*]}
  ring_in {ring_in_frame ring_in_data[*]}
  ring_out {ring_out_frame ring_out_data[*]}
  scan_in {scan_in[*]}
  scan_out {scan_out[*]}
  reset {rst_n ring_rst_n}
}

# worst path through each tile's pin groups
# In the top's session the pins are those of the tile's Liberty cell, in the flat session
# the tile instance's hierarchical pins.
proc tile_rows {} {
  global tile_groups side
  set tiles {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "tif_tile"} {
      lappend tiles [plain_name $inst]
    }
  }
  if {![llength $tiles]} {
    error "no tif_tile instance"
  }
  set rows {}
  set timed 0
  foreach tile [lsort -dictionary $tiles] {
    dict for {group patterns} $tile_groups {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $tile/ $pattern}]]
      if {![llength $pins]} {
        error "$tile has no pin $patterns"
      }
      set worst [worst_path -path_delay $side -through $pins]
      if {$worst eq ""} {
        lappend rows [list tile $tile $group - - - - -]
        continue
      }
      incr timed
      lassign $worst slack start end start_clock end_clock
      lappend rows [list tile $tile $group [ps $slack] $start $end $start_clock $end_clock]
    }
  }
  if {!$timed} {
    error "no timed path through any tile pin"
  }
  puts "view_agreement: $timed tile pin groups timed on [llength $tiles] tiles"
  return $rows
}

# worst path from each group of inputs and to each group of outputs
proc port_rows {} {
  global port_groups side
  set rows {}
  set timed 0
  dict for {group patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
      error "no port $patterns"
    }
    set direction [get_property [lindex $ports 0] direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst [worst_path -path_delay $side $option $ports]
    if {$worst eq ""} {
      lappend rows [list port $group - - - -]
      continue
    }
    incr timed
    lassign $worst slack start end
    set port [expr {$direction eq "input" ? $start : $end}]
    lappend rows [list port $group [ps $slack] $port $start $end]
  }
  if {!$timed} {
    error "no timed path at any port"
  }
  return $rows
}

if {$session eq "flat"} {
  # both levels' netlists and parasitics, as flat timing reads them
  set top_netlist [setting TOP_NETLIST]
  set top_spef [setting TOP_SPEF]
  set tile_netlist [setting TILE_NETLIST]
  set tile_spef [setting TILE_SPEF]
  set sdc_files [concat [list constraints/tif_top_$mode.sdc] [setting CASE_SDC]]
  need_files [concat $libs [list $top_netlist $top_spef $tile_netlist $tile_spef] $sdc_files]
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $top_netlist
  read_verilog $tile_netlist
  link_design tif_top
  link_checks [get_cells -hierarchical *]
  set tiles [lmap inst [get_cells *] {
    if {[get_property $inst ref_name] ne "tif_tile"} continue
    plain_name $inst
  }]
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  check_annotation

  # the budgets count from the registers' mean clock arrival only once the tree is built
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]

  # the wrapper's constraints, whose budgets move from the reference pins to their arrivals
  set rows [reference_rows]
  if {![llength $rows]} {
    error "the constraints name no reference pin"
  }
  write_sdc -no_timestamp -digits 6 [file rootname $out].sdc
  lappend rows {*}[tile_rows] {*}[port_rows]
  write_rows $rows
} elseif {$session eq "top"} {
  # the top on the tile's views, as its sign-off reads it
  set odb [setting ODB]
  set spef [setting SPEF]
  set tile_lib [setting TILE_LIB]
  set sdc constraints/tif_top_$mode.sdc
  need_files [concat $libs [list $tile_lib $odb $spef $sdc]]
  foreach lib [concat $libs [list $tile_lib]] {
    read_liberty $lib
  }
  if {![llength [get_lib_cells -quiet */tif_tile]]} {
    error "$tile_lib has no cell tif_tile"
  }
  read_db $odb
  link_checks [get_cells *]
  read_spef $spef
  check_annotation

  # The parasitics are read again after the constraints, and recovery, removal and clock
  # gating checks are timed, as in the sign-off.
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  write_rows [concat [reference_rows] [tile_rows]]
} else {
  # one instance of the top's view, under the flat session's constraints
  set view_lib [setting VIEW_LIB]
  set flat [setting FLAT]
  set flat_sdc [file rootname $flat].sdc
  need_files [concat $libs [list $view_lib $flat $flat_sdc]]
  foreach lib $libs {
    read_liberty $lib
  }
  read_liberty $view_lib
  set cell [lindex [get_lib_cells -quiet */tif_top] 0]
  if {$cell eq ""} {
    error "$view_lib has no cell tif_top"
  }

  # wrapper netlist from the view's own ports
  set names {}
  set declarations {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set name [get_name $port]
    set range ""
    regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
    lappend names $name
    lappend declarations "  [get_property $port direction] $range $name;"
  }
  $ports finish
  set wrapper [file rootname $out].v
  set stream [open $wrapper w]
  puts $stream "// generated by scripts/view_agreement.tcl from $view_lib"
  puts $stream "module tif_top_view ([join $names {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  tif_top u_top ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design tif_top_view

  # reference arrivals of the flat session
  set stream [open $flat]
  set early {}
  set late {}
  foreach line [split [read $stream] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      dict set early [lindex $fields 1] [lindex $fields 3]
      dict set late [lindex $fields 1] [lindex $fields 4]
    }
  }
  close $stream

  # The flat session's constraints, with every budget moved from its reference pin to the
  # clock's edge at the wrapper's port. OpenSTA counts a budget from the reference pin's
  # late arrival in setup checks and from its early arrival in hold checks, at inputs and
  # outputs alike, so those arrivals are added to the input delays and taken from the
  # output delays. The clock gates' don't-care pins lie inside the top and are dropped.
  set stream [open $flat_sdc]
  set text [string map [list \\\n ""] [read $stream]]
  close $stream
  set moved 0
  set dropped 0
  foreach command [split $text \n] {
    if {[regexp {^\s*(#|$)} $command] || [regexp {^current_design } $command]} continue
    if {[regexp {^set_logic_dc } $command]} {
      incr dropped
      continue
    }
    if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
        $command -> verb value before after]} {
      set options "$before$after"
      if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock] || ![dict exists $early $clock]} {
        error "no reference arrival for: $command"
      }
      set sides [lmap flag {max min} {
        if {![regexp -- " -${flag}( |\$)" $options]} continue
        set flag
      }]
      if {![llength $sides]} {
        set sides {max min}
      }
      set options [string map {" -max" "" " -min" "" " -add_delay" ""} $options]
      foreach budget_side $sides {
        set shift [expr {$budget_side eq "max" ? [dict get $late $clock] : [dict get $early $clock]}]
        set moved_value [expr {$verb eq "set_input_delay" ? $value + $shift : $value - $shift}]
        eval [list $verb $moved_value -add_delay -$budget_side] $options
      }
      incr moved
      continue
    }
    if {[regexp {get_pins|get_cells|get_nets} $command]} {
      error "constraint inside the top: [string range $command 0 200]"
    }
    eval $command
  }
  set_propagated_clock [all_clocks]
  puts "view_agreement: $moved budgets moved to the clock ports, $dropped don't-care pins dropped"
  write_rows [port_rows]
}
puts "view_agreement: $out"
