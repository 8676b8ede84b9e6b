source flow/platform.tcl
source flow/defaults.tcl
source flow/$::env(LEVEL)/settings.tcl
set level $::env(LEVEL)
set top $::env(TOP)
set out $::env(BUILD_DIR)
set_thread_count 4

# macro_lefs and macro_libs (hardened blocks) come from a level's settings
proc read_cell_views {} {
  global tech_lef flavours macro_lefs
  read_lef $tech_lef
  foreach flavour $flavours {
    read_lef [cell_lef $flavour]
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# the slow corner is the only one loaded before the clock tree
proc read_timing_views {} {
  global flavours macro_libs
  foreach flavour $flavours {
    foreach lib [corner_libs SS $flavour] {
      read_liberty $lib
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

proc prepare_timing {} {
  global dont_use_cells platform_dir
  set_dont_use $dont_use_cells
  source $platform_dir/setRC.tcl
}

# Once every flop is a scan flop, repair may size them. A weak SDFHx1 that drives a wide
# read mux was the slowest stage of the merge path.
proc free_scan_flop_sizes {} {
  unset_dont_use SDFH*
}

# every bit of a port, lowest index first
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {$bit eq $name} {
      return [list $bit]
    }
    if {[string first "$name\[" $bit] == 0 && [regexp {\[([0-9]+)\]$} $bit -> index]} {
      lappend bits [list $index $bit]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# From the clock tree on, the slow and fast corners are loaded together. A hardened
# block's views are named by corner, like the cells' (tif_tile_SS.lib).
proc read_corner_views {} {
  global flavours macro_libs
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach flavour $flavours {
      foreach lib [corner_libs $kit_corner $flavour] {
        read_liberty -corner $corner $lib
      }
    }
    foreach lib $macro_libs {
      read_liberty -corner $corner [string map [list _SS.lib _$kit_corner.lib] $lib]
    }
  }
}

# after the tree, port budgets count from the registers' mean clock arrival
proc read_built_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Detailed placement within the level's displacement limit, if it sets one.
proc legalize {} {
  global placement_displacement
  if {[llength $placement_displacement]} {
    detailed_placement -max_displacement $placement_displacement
  } else {
    detailed_placement
  }
}

# settings of the routing stages
proc set_routing_stack {} {
  global min_routing_layer max_routing_layer min_clock_layer routing_adjustment
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
}

# summary of a stage, one figure a line
proc stage_summary {stage figures} {
  global out
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  set text [format "%-28s %s\n" stage $stage]
  append text [format "%-28s %d\n" cells $cells]
  append text [format "%-28s %.1f\n" cell_area_um2 $cell_area]
  append text [format "%-28s %.1f\n" utilization_pct [expr {100 * [rsz::utilization]}]]
  foreach corner {slow fast} {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      append text [format "%-28s %.1f\n" ${check}_wns_${corner}_ps \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
      append text [format "%-28s %.1f\n" ${check}_tns_${corner}_ps \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]]
    }
  }
  dict for {name value} $figures {
    append text [format "%-28s %s\n" $name $value]
  }
  puts -nonewline $text
  set handle [open $out/reports/${stage}_summary.txt w]
  puts -nonewline $handle $text
  close $handle
}

# markers in a detailed-route report
proc drc_markers {file} {
  if {![file exists $file]} {
    error "no detailed-route report $file"
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# one SPEF for every loaded corner
proc read_spef_corners {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
