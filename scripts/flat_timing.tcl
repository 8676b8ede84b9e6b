proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set mode [setting MODE]
set corner [setting CORNER]
set judged {}
set failed 0

proc judge {key passed figures} {
  global mode corner judged failed
  lappend judged $key
  if {$passed} {
    puts "PASS $key $mode $corner: $figures"
  } else {
    puts "FAIL $key $mode $corner: $figures"
    set failed 1
  }
}

# a missing or wrong input fails every item not yet judged
proc give_up {reason} {
  global judged
  foreach key {flat_timing port_paths port_skew} {
    if {$key ni $judged} {
      judge $key 0 "not judged, $reason"
    }
  }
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

proc ps {value} {
  return [format %.1f $value]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e9}]
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [string last / $name]-1]
}

# inputs
set missing {}
foreach name {MODE CORNER FLOW_HOME TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF} {
  if {[setting $name] eq ""} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  give_up "no [join $missing {, }] given"
}
source flow/platform.tcl
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set tile_netlist $::env(TILE_NETLIST)
set tile_spef $::env(TILE_SPEF)
set sdc_files [concat [list constraints/tif_top_$mode.sdc] [setting CASE_SDC]]
set libs [concat [corner_libs $corner L] [corner_libs $corner SL]]
foreach file [concat [list $top_netlist $top_spef $tile_netlist $tile_spef] $sdc_files $libs] {
  if {![file readable $file]} {
    give_up "no file $file"
  }
}
foreach {file design} [list $top_spef tif_top $tile_spef tif_tile] {
  if {[spef_design $file] ne $design} {
    give_up "$file is not a SPEF of $design"
  }
}
puts "top $top_netlist $top_spef"
puts "tile $tile_netlist $tile_spef"
puts "constraints $sdc_files"

# cells and netlists
foreach lib $libs {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $tile_netlist
if {[catch {link_design tif_top} message]} {
  give_up "link failed: $message"
}

# fill, decap and tap cells have no Liberty and link as black boxes without pins
set known {}
set blackboxes {}
set clock_gates {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  set ref [get_property $inst ref_name]
  if {![dict exists $known $ref]} {
    dict set known $ref [llength [get_lib_cells -quiet */$ref]]
  }
  if {![dict get $known $ref]} {
    lappend blackboxes $inst
  } elseif {[get_property $inst is_clock_gate]} {
    lappend clock_gates $inst
  }
}
set unlinked {}
foreach pin [get_pins -quiet -of_objects $blackboxes] {
  dict set unlinked [get_property [get_cells -of_objects $pin] ref_name] 1
}
if {[dict size $unlinked]} {
  give_up "cells without Liberty: [join [dict keys $unlinked] {, }]"
}

set tiles {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "tif_tile" && [get_property $inst is_hierarchical]} {
    lappend tiles [get_full_name $inst]
  }
}
if {![llength $tiles]} {
  give_up "no tif_tile instance in tif_top"
}
puts "tiles $tiles"

# parasitics, the tile's once for each instance
read_spef $top_spef
foreach tile $tiles {
  read_spef -path $tile $tile_spef
}
with_output_to_variable annotation {
  report_parasitic_annotation
}
puts -nonewline $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up "no parasitic annotation count"
}
if {$unannotated || $partial} {
  give_up "$unannotated drivers unannotated, $partial partially annotated"
}

# clock gates
# OpenSTA passes no rising edge through a gate whose test or enable pin is held at 1, as
# test_mode holds every gate in shift mode, and would leave the gated registers untimed.
# those pins are set to don't-care, so that the gate's unconditional arc carries both edges.
set dont_care {}
foreach gate $clock_gates {
  set ref [get_property $gate ref_name]
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin direction] ne "input"} continue
    set port [lindex [get_lib_pins */$ref/[get_property $pin lib_pin_name]] 0]
    if {![get_property $port is_clock]} {
      lappend dont_care $pin
    }
  }
}
suppress_msg 1521
if {[llength $dont_care]} {
  set_logic_dc $dont_care
}
puts "clock gates [llength $clock_gates], [llength $dont_care] enable and test pins left free"

# constraints
# the budgets count from the registers' mean clock arrival only once the tree is built
set ::clock_tree_built 1
foreach sdc $sdc_files {
  if {[catch {read_sdc $sdc} message]} {
    give_up "$sdc: $message"
  }
}
set_propagated_clock [all_clocks]

# setup and hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap}
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap}

# clock gating checks
set gated {}
set gate_setup {}
set gate_hold {}
foreach pin $dont_care {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![finite $setup] || ![finite $hold]} continue
  dict set gated [instance_of $pin] 1
  if {$gate_setup eq "" || $setup < [lindex $gate_setup 0]} {
    set gate_setup [list $setup $pin]
  }
  if {$gate_hold eq "" || $hold < [lindex $gate_hold 0]} {
    set gate_hold [list $hold $pin]
  }
}
if {[dict size $gated]} {
  puts "clock gating checks: [dict size $gated] of [llength $clock_gates] gates timed on a free pin,\
    worst setup [ps [lindex $gate_setup 0]] ps at [get_full_name [lindex $gate_setup 1]],\
    worst hold [ps [lindex $gate_hold 0]] ps at [get_full_name [lindex $gate_hold 1]]"
  report_checks -path_delay min -to [lindex $gate_hold 1]
} else {
  puts "clock gating checks: none of [llength $clock_gates] gates timed on a free pin"
}

# paths between registers
set figures {}
set met 1
foreach {check side} {setup max hold min} {
  if {![llength [find_timing_paths -path_delay $side]]} {
    lappend figures "no $check paths"
    set met 0
    continue
  }
  set worst [worst_slack -$side]
  set violated 0
  set at_ports 0
  set worst_inside {}
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack >= 0} continue
    incr violated
    if {[get_property [get_property $end startpoint] is_port] || [get_property [get_property $end endpoint] is_port]} {
      incr at_ports
    } elseif {$worst_inside eq "" || $slack < $worst_inside} {
      set worst_inside $slack
    }
  }
  lappend figures "$check WNS [ps $worst] ps TNS [ps [total_negative_slack -$side]] ps\
    ($violated endpoints, $at_ports on port paths)"
  if {$worst_inside ne ""} {
    lappend figures "$check worst between registers [ps $worst_inside] ps"
    set met 0
  }
}
judge flat_timing $met [join $figures {, }]

# port paths
# The budgets are those of the mode's SDC as read above. Their reference pin lies at the mean
# arrival over every register of the clock, the tiles' included, while the top's sign-off
# sees only the top's own registers. Both means are listed.
set sources {}
foreach clock [all_clocks] {
  set source [lindex [get_property $clock sources] 0]
  dict set sources [get_name $clock] [list [get_property $source arrival_min_rise] [get_property $source arrival_max_rise]]
}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![finite $early] || ![finite $late]} continue
  set clock [get_name [lindex $clocks 0]]
  lassign [dict get $sources $clock] source_early source_late
  set owner [expr {[lindex [split [instance_of $pin] /] 0] in $tiles ? "tile" : "top"}]
  dict lappend arrivals $clock [list $owner [expr {($early - $source_early + $late - $source_late) / 2}]]
}
puts [format "%-10s %9s %9s %9s %9s" clock registers mean top "top mean"]
dict for {clock registers} $arrivals {
  set all [lmap register $registers {lindex $register 1}]
  set own [lmap register $registers {
    if {[lindex $register 0] ne "top"} continue
    lindex $register 1
  }]
  puts [format "%-10s %9d %9.1f %9d %9s" $clock [llength $all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
    [llength $own] [expr {[llength $own] ? [ps [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]] : "-"}]]
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set figures {}
set met 1
foreach {check side} {setup max hold min} {
  set ports {}
  set count 0
  set violated 0
  set worst {}
  # read the paths of each search before the next search, which frees them
  foreach {option objects} [list -from $inputs -to $outputs] {
    foreach end [find_timing_paths -path_delay $side $option $objects -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {![finite $slack]} continue
      set start [get_property $end startpoint]
      set from_port [get_property $start is_port]
      set port [get_full_name [expr {$from_port ? $start : [get_property $end endpoint]}]]
      dict set ports $port 1
      incr count
      if {$slack < 0} {
        incr violated
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $port $from_port]
      }
    }
  }
  # an input whose paths all end where another input's path is worse is searched on its own
  set untimed {}
  foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    if {[dict exists $ports $name]} continue
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach end [find_timing_paths -path_delay $side $option $port] {
      if {[finite [get_property $end slack]]} {
        dict set ports $name 1
      }
    }
    if {![dict exists $ports $name]} {
      lappend untimed $name
    }
  }
  puts "port_paths $check: [llength $untimed] ports without a path: [join $untimed {, }]"
  if {$worst eq ""} {
    lappend figures "no $check path at a port"
    set met 0
    continue
  }
  lassign $worst slack port from_port
  if {$from_port} {
    report_checks -path_delay $side -from [get_ports $port] -format full_clock_expanded -fields {slew cap}
  } else {
    report_checks -path_delay $side -to [get_ports $port] -format full_clock_expanded -fields {slew cap}
  }
  lappend figures "$check WNS [ps $slack] ps at $port ($violated of $count paths violated,\
    [dict size $ports] of [expr {[llength $inputs] + [llength $outputs]}] ports)"
  if {$violated} {
    set met 0
  }
}
judge port_paths $met [join $figures {; }]

# registers on paths across the tiles' pins
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [instance_of $pin] $pin
}

# a pin whose fanout reaches register clock pins is a clock input and is left out, and
# constant pins (test_mode, a stopped clock) trace to nothing
set boundary {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set ends [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled]
    set clock_input 0
    foreach end $ends {
      if {[get_property $end is_register_clock]} {
        set clock_input 1
      }
    }
    if {$clock_input} continue
    foreach end $ends {
      set inst [instance_of $end]
      if {[dict exists $clock_pins $inst]} {
        dict set boundary $inst [dict get $clock_pins $inst]
      }
    }
    foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
      if {[get_property $start is_register_clock]} {
        dict set boundary [instance_of $start] $start
      }
    }
  }
}

# insertion delay of the rising edge, midway between early and late
set insertion {}
set untimed {}
dict for {inst pin} $boundary {
  set clocks [get_property $pin clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e9 || abs($late) > 1e9} {
    lappend untimed $inst
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  lassign [dict get $sources $clock] source_early source_late
  set owner [lindex [split $inst /] 0]
  if {$owner ni $tiles} {
    set owner top
  }
  dict lappend insertion $clock [list $inst $owner [expr {($early - $source_early + $late - $source_late) / 2}]]
}

set figures {}
set balanced [expr {[dict size $insertion] > 0}]
if {!$balanced} {
  lappend figures "no timed register on a tile boundary path"
}
if {[llength $untimed]} {
  lappend figures "[llength $untimed] registers without one clock and a rising edge, [lindex $untimed 0] first"
  set balanced 0
}
puts [format "%-10s %-10s %9s %9s %9s %9s" clock owner registers min mean max]
dict for {clock registers} $insertion {
  set times [lmap register $registers {lindex $register 2}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set window [expr {0.05 * [get_property [get_clocks $clock] period]}]
  foreach owner [concat top $tiles] {
    set own [lmap register $registers {
      if {[lindex $register 1] ne $owner} continue
      lindex $register 2
    }]
    if {![llength $own]} continue
    puts [format "%-10s %-10s %9d %9.1f %9.1f %9.1f" $clock $owner [llength $own] [tcl::mathfunc::min {*}$own] \
      [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] [tcl::mathfunc::max {*}$own]]
  }
  set ranked [lsort -real -decreasing -index 0 [lmap register $registers {
    list [expr {abs([lindex $register 2] - $mean)}] {*}$register
  }]]
  lassign [lindex $ranked 0] -> worst -> worst_time
  set outside 0
  foreach entry $ranked {
    lassign $entry offset inst owner time
    if {$offset <= $window} break
    incr outside
    if {$outside <= 20} {
      puts "outside $clock $inst: [ps $time] ps, [ps [expr {$time - $mean}]] ps from the mean"
    }
  }
  lappend figures "$clock [llength $registers] registers mean [ps $mean] ps max [ps [tcl::mathfunc::max {*}$times]] ps,\
    worst $worst [ps [expr {$worst_time - $mean}]] ps of [ps $window] ($outside outside)"
  if {$outside} {
    set balanced 0
  }
}
judge port_skew $balanced [join $figures {; }]

if {$failed} {
  exit 1
}
