# write_timing_model sets the derates aside while it times the block, so the setup and hold
# values that it writes are those of a nominal path and read up to about 35 ps more slack
# than the layout has. The clock-to-output arcs are delays, which the level above derates
# as it derates any cell. The checks are not, so each check value gets the difference that
# the derates make to the worst path from its input to the registers of its clock, measured
# here with the derates on and off.

proc model_check_clocks {} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clocks [get_full_name $source] [get_full_name $clock]
    }
  }
  return $clocks
}

# worst slack from each data input to the registers of each clock, by input edge and check
# Every input is launched at its clock's ideal edge with no delay, so that only the
# derates and the input edges differ between two calls. One clock at a time carries the
# input delays and the slack at the input stands for the paths to that clock's registers,
# except on the inputs in crossed, which reach registers of two clocks that time each other
# (set_max_delay between them), where each clock's paths are looked up alone.
proc model_check_slacks {inputs clocks crossed} {
  set slacks {}
  foreach clock [lsort -unique [dict values $clocks]] {
    unset_input_delay $inputs
    set_input_delay 0 -clock [get_clocks $clock] $inputs
    foreach input $inputs {
      set name [get_full_name $input]
      foreach edge {rise fall} {
        foreach check {max min} {
          set key "$name $clock $check $edge"
          if {$name ni $crossed} {
            set slack [get_property $input slack_${check}_$edge]
            if {$slack ne "" && $slack < 1e20} {
              dict set slacks $key $slack
            }
            continue
          }
          # one path a group comes back (clocks, gating checks), so the worst is taken over them
          set ends [find_timing_paths -${edge}_from $input -to [get_clocks $clock] -path_delay $check \
            -group_path_count 1 -endpoint_path_count 1]
          foreach end $ends {
            set slack [get_property $end slack]
            if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
              dict set slacks $key $slack
            }
          }
        }
      }
    }
  }
  return $slacks
}

# latest and earliest arrival at an output from a clock, with the output's edge
proc model_output_arrival {output clock check edge} {
  set found ""
  foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to $output -path_delay $check -unconstrained \
      -group_path_count 1 -endpoint_path_count 1] {
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    if {$found eq "" || ($check eq "max" ? $arrival > $found : $arrival < $found)} {
      set found $arrival
    }
  }
  return $found
}

# the block's pins that each data input drives
proc model_check_loads {inputs} {
  set loads {}
  foreach input $inputs {
    set name [get_full_name $input]
    dict set loads $name [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]
  }
  return $loads
}

proc model_check_assign {loads slew} {
  foreach pins [dict values $loads] {
    if {[llength $pins]} {
      set_assigned_transition $slew $pins
    }
  }
}

# With transitions given, each check becomes a table over the edge at its input, since the
# value at the SDC's driving cell alone (about 13 ps) read up to 12 ps more setup slack than
# flat timing where the top drove a tile's fill inputs with 70 ps edges. With early set, the
# clock-to-output delays become those of the earliest paths. The model keeps only the latest,
# and a clock tree's early and late arrivals part by some 8 ps even without derates
# (u_tile_3/hit_cores at FF in the release run of commit 01aa987), so a view for hold would
# read that much too much slack at its outputs.
proc model_check_derates {lib crossing_clocks {early 0} {transitions {}}} {
  set clocks [model_check_clocks]
  set inputs {}
  foreach input [all_inputs] {
    if {[get_full_name $input] ni [dict keys $clocks]} {
      lappend inputs $input
    }
  }

  set stream [open $lib]
  set lines [split [read $stream] "\n"]
  close $stream

  # inputs with checks against two of the crossing clocks
  set related [dict create]
  foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin_name]} {
      set pin $pin_name
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related_pin]
        && [dict exists $clocks $related_pin]
        && [dict get $clocks $related_pin] in $crossing_clocks} {
      dict set related $pin [dict get $clocks $related_pin] 1
    }
  }
  set crossed {}
  dict for {pin clock_set} $related {
    if {[dict size $clock_set] > 1} {
      lappend crossed $pin
    }
  }

  # derated slacks at each input edge, then nominal ones at the driving cell's edge, which
  # is that of the model's own values
  set derated {}
  if {[llength $transitions]} {
    set loads [model_check_loads $inputs]
    set driven {}
    foreach pins [dict values $loads] {
      foreach pin $pins {
        lappend driven [list $pin [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] \
          [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]]
      }
    }
    foreach transition $transitions {
      model_check_assign $loads $transition
      lappend derated [model_check_slacks $inputs $clocks $crossed]
    }
    foreach entry $driven {
      lassign $entry pin max_rise max_fall min_rise min_fall
      set_assigned_transition -max -rise $max_rise $pin
      set_assigned_transition -max -fall $max_fall $pin
      set_assigned_transition -min -rise $min_rise $pin
      set_assigned_transition -min -fall $min_fall $pin
    }
  } else {
    lappend derated [model_check_slacks $inputs $clocks $crossed]
  }
  unset_timing_derate
  set nominal [model_check_slacks $inputs $clocks $crossed]

  # outputs: the earliest arrival less the latest, by clock and edge
  set output_shift [dict create]
  if {$early} {
    foreach output [all_outputs] {
      set name [get_full_name $output]
      foreach clock [lsort -unique [dict values $clocks]] {
        foreach edge {rise fall} {
          set latest [model_output_arrival $output $clock max $edge]
          set earliest [model_output_arrival $output $clock min $edge]
          if {$latest ne "" && $earliest ne ""} {
            dict set output_shift "$name $clock $edge" [expr {$earliest - $latest}]
          }
        }
      }
    }
  }

  # pin, related pin and kind of each timing group, then its tables
  set edited {}
  set changed 0
  set unmeasured {}
  set largest 0.0
  set shifted_arcs 0
  set earliest_shift 0.0
  set template model_check_transition
  foreach line $lines {
    if {[llength $transitions] && [regexp {^(\s*)cell\s*\(} $line -> indent]} {
      lappend edited "${indent}lu_table_template($template) \{"
      lappend edited "${indent}  variable_1 : constrained_pin_transition;"
      lappend edited "${indent}  index_1(\"[join $transitions {, }]\");"
      lappend edited "${indent}\}"
    }
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin_name]} {
      set pin $pin_name
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
      set related_pin $related
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_(rising|falling)\s*;} $line -> check_type]} {
      set check [expr {$check_type eq "setup" ? "max" : "min"}]
      unset -nocomplain clocked
    } elseif {[regexp {^\s*timing_type\s*:\s*(rising|falling)_edge\s*;} $line]} {
      set clocked 1
      unset -nocomplain check
    } elseif {[regexp {^\s*timing_type\s*:} $line]} {
      unset -nocomplain check clocked
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge rest]} {
      set constraint $edge
      if {[llength $transitions]} {
        lappend edited "$indent${edge}_constraint($template)$rest"
        set line "$indent  index_1(\"[join $transitions {, }]\");"
      }
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
      set delay $edge
    } elseif {$early && [info exists clocked] && [info exists delay] \
        && [regexp {^(\s*values\(")([-0-9.eE+, ]+)("\);.*)$} $line -> head values tail]} {
      set key "$pin [dict get $clocks $related_pin] $delay"
      if {[dict exists $output_shift $key]} {
        set shift [dict get $output_shift $key]
        set shifted [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
        set line "$head[join $shifted {,}]$tail"
        incr shifted_arcs
        set earliest_shift [expr {min($earliest_shift, $shift)}]
      } else {
        lappend unmeasured $key
      }
      unset delay
    } elseif {[info exists check] && [info exists constraint] \
        && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
      set key "$pin [dict get $clocks $related_pin] $check $constraint"
      set values {}
      foreach slacks $derated {
        if {![dict exists $slacks $key] || ![dict exists $nominal $key]} {
          break
        }
        set difference [expr {[dict get $nominal $key] - [dict get $slacks $key]}]
        lappend values [format %.5f [expr {$value + $difference}]]
        set largest [expr {max($largest, $difference)}]
      }
      if {[llength $values] == [llength $derated]} {
        set line "$head[join $values {, }]$tail"
        incr changed
      } else {
        lappend unmeasured $key
      }
      unset constraint
    }
    lappend edited $line
  }

  set stream [open $lib w]
  puts -nonewline $stream [join $edited "\n"]
  close $stream
  set over [expr {[llength $transitions] ? " over input edges of [join $transitions {, }] ps" : ""}]
  puts "model_checks: derates added to $changed checks$over, largest [format %.1f $largest] ps,\
    [llength $crossed] inputs looked up by clock"
  if {$early} {
    puts "model_checks: $shifted_arcs clock-to-output tables moved to the earliest paths, by up to [format %.1f $earliest_shift] ps"
  }
  if {[llength $unmeasured] > 0} {
    error "model_checks: no path measured for [llength $unmeasured] values: [lrange $unmeasured 0 9]"
  }
}
