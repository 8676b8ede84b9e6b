proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc need_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      error "no file $file"
    }
  }
}

# OpenSTA passes no rising edge through a clock gate whose test or enable pin is held at 1,
# as test_mode holds every gate in shift mode, and would leave the gated registers without a
# clock. Those pins are set to don't-care, so that the gate's unconditional arc carries both
# edges and the gated registers are timed as in the sign-off. The timer's note that they
# differ from the constant that test_mode propagates (1521) is expected and left out.
proc free_clock_gate_pins {} {
  set free {}
  foreach inst [get_cells *] {
    if {![get_property $inst is_clock_gate]} continue
    set ref [get_property $inst ref_name]
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ne "input"} continue
      set port [lindex [get_lib_pins */$ref/[get_property $pin lib_pin_name]] 0]
      if {![get_property $port is_clock]} {
        lappend free $pin
      }
    }
  }
  if {[llength $free]} {
    set_logic_dc $free
  }
  puts "session: [llength $free] clock gate pins set to don't-care"
}

# Fill, decap and tap cells have no Liberty and link as black boxes without pins. Any other
# cell without a view would leave its paths untimed.
proc check_linked_cells {} {
  set known {}
  set unlinked {}
  foreach inst [get_cells *] {
    set ref [get_property $inst ref_name]
    if {![dict exists $known $ref]} {
      dict set known $ref [llength [get_lib_cells -quiet */$ref]]
    }
    if {![dict get $known $ref] && [llength [get_pins -quiet -of_objects $inst]]} {
      dict set unlinked $ref 1
    }
  }
  if {[dict size $unlinked]} {
    error "cells without Liberty: [join [dict keys $unlinked] {, }]"
  }
}

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc worst_slack_of {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.4f $worst]}]
}

# Worst setup and hold slack from each input and to each output, and the worst path to every
# endpoint, in ps.
proc write_port_slacks {file header} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [plain_name $source]
    }
  }
  set rows {}
  foreach port [get_ports *] {
    set name [plain_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output bidirect} || $name in $clock_ports} continue
    set row [list port $name $direction]
    foreach side {max min} {
      set paths {}
      if {$direction in {input bidirect}} {
        lappend paths {*}[find_timing_paths -from $port -path_delay $side -group_path_count 1]
      }
      if {$direction in {output bidirect}} {
        lappend paths {*}[find_timing_paths -to $port -path_delay $side -group_path_count 1]
      }
      lappend row [worst_slack_of $paths]
    }
    lappend rows [join $row \t]
  }
  set stream [open $file w]
  puts $stream [join [concat session $header] \t]
  foreach row [lsort $rows] {
    puts $stream $row
  }
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      puts $stream [join [list endpoint $side [plain_name [get_property $path endpoint]] \
        [format %.4f [get_property $path slack]] [plain_name [get_property $path startpoint]]] \t]
    }
  }
  puts $stream end
  close $stream
}
