proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set level [setting LEVEL]
set corner [setting CORNER]
set failed 0

proc judge {passed figures} {
  global level corner failed
  if {$passed} {
    puts "PASS mode_settle $level $corner: $figures"
  } else {
    puts "FAIL mode_settle $level $corner: $figures"
    set failed 1
  }
}

proc give_up {reason} {
  judge 0 "not measured, $reason"
  exit 1
}

proc spef_design {file} {
  set handle [open $file]
  set design ""
  for {set line 0} {$line < 20 && [gets $handle text] >= 0} {incr line} {
    regexp {^\*DESIGN\s+"([^"]*)"} $text -> design
  }
  close $handle
  return $design
}

# inputs
set needed {LEVEL CORNER FLOW_HOME TILE_NETLIST TILE_SPEF WAIT_PS MARGIN_PS}
if {$level eq "tif_top"} {
  lappend needed TOP_NETLIST TOP_SPEF
} elseif {$level ne "tif_tile"} {
  give_up "LEVEL must be tif_tile or tif_top"
}
set missing {}
foreach name $needed {
  if {[setting $name] eq ""} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  give_up "no [join $missing {, }] given"
}
set wait_ps $::env(WAIT_PS)
set margin_ps $::env(MARGIN_PS)
source flow/platform.tcl
set netlists [list $::env(TILE_NETLIST) tif_tile $::env(TILE_SPEF)]
if {$level eq "tif_top"} {
  set netlists [concat [list $::env(TOP_NETLIST) tif_top $::env(TOP_SPEF)] $netlists]
}
set libs [concat [corner_libs $corner L] [corner_libs $corner SL]]
foreach {netlist design spef} $netlists {
  foreach file [list $netlist $spef] {
    if {![file readable $file]} {
      give_up "no file $file"
    }
  }
  if {[spef_design $spef] ne $design} {
    give_up "$spef is not a SPEF of $design"
  }
  puts "$design $netlist $spef"
}

# cells, netlists and parasitics
foreach lib $libs {
  read_liberty $lib
}
foreach {netlist design spef} $netlists {
  read_verilog $netlist
}
if {[catch {link_design $level} message]} {
  give_up "link failed: $message"
}
if {$level eq "tif_top"} {
  read_spef $::env(TOP_SPEF)
  set tiles {}
  foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "tif_tile" && [get_property $inst is_hierarchical]} {
      lappend tiles [get_full_name $inst]
      read_spef -path [get_full_name $inst] $::env(TILE_SPEF)
    }
  }
  if {[llength $tiles] != 8} {
    give_up "[llength $tiles] tif_tile instances in tif_top"
  }
} else {
  read_spef $::env(TILE_SPEF)
}
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "no parasitic annotation count"
}
if {$unannotated || $partial} {
  give_up "$unannotated drivers unannotated, $partial partially annotated"
}

# pins the two mode inputs must reach
# clock muxes are AO22 cells named u_mux in tif_clock_mux, selected on A2 (inverted) and B2
set mux_select {}
set gate_test {}
set scan_enable {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set ref [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match AO22* $ref] && [string match *u_mux $name]} {
    lappend mux_select [get_pins $name/A2] [get_pins $name/B2]
  } elseif {[string match ICG* $ref]} {
    lappend gate_test [get_pins $name/SE]
  } elseif {[string match SDFH* $ref]} {
    lappend scan_enable [get_pins $name/SE]
  }
}
set classes [list \
  test_mode "clock-mux select" $mux_select \
  test_mode "clock-gate test enable" $gate_test \
  scan_en "scan-flop scan enable" $scan_enable]
foreach {port class pins} $classes {
  if {![llength $pins]} {
    give_up "no $class pins found"
  }
  puts "$class pins: [llength $pins]"
}

# delays
# A virtual clock gives the ports an arrival of 0, and a path delay bound makes every target
# pin an endpoint. Late derates are those of sign-off.
set bound_ps 100000.0
create_clock -name mode_reference -period $bound_ps
set_input_delay 0 -clock mode_reference [get_ports {test_mode scan_en}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {test_mode scan_en}]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

set rows {}
set largest 0.0
set largest_where ""
foreach source {test_mode scan_en} {
  set targets {}
  foreach {port class pins} $classes {
    if {$port eq $source} {
      set targets [concat $targets $pins]
    }
  }
  set_max_delay $bound_ps -from [get_ports $source] -to $targets
  set ends [find_timing_paths -path_delay max -from [get_ports $source] -to $targets \
    -group_path_count [expr {[llength $targets] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set arrival {}
  foreach end $ends {
    set pin [get_full_name [get_property $end endpoint]]
    set delay [expr {[$end data_arrival_time] * 1e12}]
    if {![dict exists $arrival $pin] || $delay > [dict get $arrival $pin]} {
      dict set arrival $pin $delay
    }
  }
  foreach {port class pins} $classes {
    if {$port ne $source} continue
    set worst ""
    set unreached 0
    foreach pin $pins {
      set name [get_full_name $pin]
      if {![dict exists $arrival $name]} {
        incr unreached
        if {$unreached <= 5} {
          puts "unreached from $source: $name"
        }
        continue
      }
      set delay [dict get $arrival $name]
      if {$worst eq "" || $delay > [lindex $worst 0]} {
        set worst [list $delay $name]
      }
    }
    if {$unreached} {
      judge 0 "$unreached of [llength $pins] $class pins have no path from $source"
    }
    if {$worst eq ""} continue
    lassign $worst delay pin
    lappend rows [list $source $class [llength $pins] [format %.1f $delay] $pin]
    if {$delay > $largest} {
      set largest $delay
      set largest_where "$source to $pin"
    }
    report_checks -path_delay max -from [get_ports $source] -to [get_pins $pin] -format full
  }
}

puts "source\tpins\tcount\tlargest delay (ps)\tat"
foreach row $rows {
  puts [join $row "\t"]
}
set needed_ps [expr {$largest + $margin_ps}]
judge [expr {$needed_ps <= $wait_ps}] \
  "largest delay [format %.1f $largest] ps ($largest_where), with the [format %.0f $margin_ps] ps margin\
 [format %.1f $needed_ps] ps against the [format %.0f $wait_ps] ps wait"
exit $failed
