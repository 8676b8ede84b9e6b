source flow/open.tcl

read_db $out/6_cts.odb
read_corner_views
prepare_timing
set_wire_rc -clock -layer $clock_wire_layer
read_built_constraints constraints/${level}_flow.sdc
estimate_parasitics -placement

# The tree builder left some leaf buffers at their branch point in the west strip while
# their registers sit up to 76 um east of it in the spine. Those clock pins saw up to
# 110 ps at SS and 107 ps at TT against the 60 ps limit. The registers of a leaf net that
# lie further than clock_leaf_reach from its driver move to a buffer at their own centre.
# The near ones stay, because a port register that took the new buffer's delay fell
# 67 ps behind the mean of the port registers, against 44 ps.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report [open $out/reports/6_clock_leaves.txt w]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  set sinks {}
  set macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "NULL" || $macro || [llength $sinks] < 2} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach 0.0
  set sum_x 0.0
  set sum_y 0.0
  set far {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)}]
    set reach [expr {max($reach, $distance)}]
    if {$distance > $clock_leaf_reach} {
      lappend far [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set location [list [expr {$sum_x / [llength $far] / $micron}] [expr {$sum_y / [llength $far] / $micron}]]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    if {[get_full_name $pin] in $far} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != [llength $far]} {
    error "clock leaves: [$net getName] has [llength $far] far sinks in the database and [llength $loads] in timing"
  }
  insert_buffer -buffer_cell $clock_leaf_buffer -load_pins $loads -location $location \
    -buffer_name clock_leaf_$split -net_name clock_leaf_net_$split
  puts $report [format "%s: %d of %d clock pins beyond %.0f um of %s (up to %.1f um), a buffer at %.1f %.1f" \
    [$net getName] [llength $far] [llength $sinks] $clock_leaf_reach [[$driver getInst] getName] $reach {*}$location]
  incr split
}
puts $report "$split leaf nets split"
close $report
puts "clock leaves: $split leaf nets split"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew

write_db $out/6_cts.odb
