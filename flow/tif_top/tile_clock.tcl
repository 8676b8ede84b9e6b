# The tiles' clk pins face each other across the spine in four columns 100 um apart.
# They get a tree of their own along the spine: a trunk from the clock port to the
# spine's middle, then an H-tree of equal branches (100 um, then 50 um) to a buffer
# between the two pins of each column. The builder's own tree spread these pins over
# 254 to 306 ps at SS, because its branch points fell on the tiles and were moved
# into the spine. The registers' tree is built by clock_tree_synthesis while the tile
# pins are held apart, and is then fed from the west branch of the tiles' tree, beside
# the west column, so that the top's registers and the tiles share most of their clock
# path and the two sides differ only by the registers' tree against the tiles' own.
# The rest is balanced against the tiles' insertion delay from their views.

proc tile_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::tile_pattern [$inst getName]]} {
      lappend pins [$inst findITerm $::tile_clock_pin]
    }
  }
  return $pins
}

proc place_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Nets are named apart from the cells that drive them, since a Verilog module may not
# declare a net and an instance of one name.
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

# before the register tree: the tile pins leave the clock net
proc tile_clock_detach {} {
  set pins [tile_clock_pins]
  set nets [lsort -unique [lmap iterm $pins {$iterm getNet}]]
  if {[llength $pins] != 8 || [llength $nets] != 1 || $nets eq "NULL"} {
    error "tile_clock: the tiles' $::tile_clock_pin pins are not on one clock net"
  }
  set held [clock_net tile_clock_held]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $held
  }
}

proc cts_before_tree {} {
  tile_clock_detach
}

# The builder clusters no net of fewer than 200 sinks, so the register tree's leaves come
# from its H-tree alone, and a leaf may reach 16 registers over 36 um: 58.6 ps at TT at the
# far clock pins of the release run of commit 01aa987, against 60 ps. Each wider or larger
# leaf is split along its longer side, each part behind a buffer like its driver at the
# part's centre, so that every clock pin meets the limit at SS with the tree's own buffers.
proc split_wide_leaves {report} {
  set block [ord::get_db_block]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      } else {
        set sinks {}
        break
      }
    }
    if {$driver eq "" || [llength $sinks] < 2} continue
    set master [[$driver getInst] getMaster]
    if {[$master getName] ni $::cts_buffers} continue

    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set parts [expr {max(int(ceil([llength $sinks] / double($::clock_leaf_max_sinks))), \
      int(ceil(($width + $height) / $::clock_leaf_max_span)))}]
    if {$parts < 2} continue

    set axis [expr {$width >= $height ? 1 : 2}]
    set ordered [lsort -real -index $axis $sinks]
    set size [expr {int(ceil([llength $ordered] / double($parts)))}]
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
      set part [lrange $ordered $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
      set loads [lmap sink $part {get_pins [iterm_name [lindex $sink 0]]}]
      set inserted [insert_buffer -load_pins $loads -buffer_cell [$master getName] \
        -buffer_name clock_leaf_$added -net_name clock_leaf_net_$added -location [list $x $y]]
      foreach iterm [[$block findInst [get_full_name $inserted]] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setSigType CLOCK
        }
      }
      incr added
    }
    puts $report [format "  %-50s %3d sinks over %5.1f x %5.1f um, %d parts" [$net getName] [llength $sinks] \
      $width $height $parts]
    incr split
  }
  puts $report "$split leaves split, $added buffers"
}

# The builder drives the tiles' ring_clk and scan_clk pins from wherever its branches fall,
# up to 107 um away (99 ps at SS at u_tile_7/ring_clk in the release run of commit 01aa987),
# and the tile views hold those pins to the edge that a column buffer gives. Each column's
# pins of one net get a buffer of their own in the spine beside them, as clk does.
proc tile_column_buffers {report} {
  set block [ord::get_db_block]
  set groups [dict create]
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $::tile_pattern [$inst getName]]} continue
    foreach pin_name $::tile_column_clock_pins {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lassign [pin_centre $iterm] x y
      lappend ys $y
      dict lappend groups [list [[$iterm getNet] getName] [format %.3f $x]] $iterm
    }
  }
  if {[llength $ys] == 0} {
    error "tile_clock: no tile pins of $::tile_column_clock_pins on a net"
  }
  set spine_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set added 0
  dict for {key iterms} $groups {
    lassign $key net_name x
    set loads [lmap iterm $iterms {get_pins [iterm_name $iterm]}]
    set inserted [insert_buffer -load_pins $loads -buffer_cell $::tile_clock_buffer \
      -buffer_name tile_column_clock_$added -net_name tile_column_clock_net_$added -location [list $x $spine_y]]
    foreach iterm [[$block findInst [get_full_name $inserted]] getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    puts $report [format "  %-40s x %7.3f um  %s" $net_name $x [join [lmap iterm $iterms {iterm_name $iterm}] { }]]
    incr added
  }
  puts $report "$added column buffers for the tiles' $::tile_column_clock_pins pins"
}

# The builder puts each tree's root where its sinks are, so a west clock port drove a long
# wire to it (ring_clk 112 um, 182 ps at SS, in the release run of commit 01aa987). Each
# port but clk, whose trunk starts beside it, gets a buffer of its own beside it.
proc clock_port_buffers {report} {
  set block [ord::get_db_block]
  set added 0
  foreach port_name $::clock_port_buffers {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "tile_clock: no clock port $port_name"
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [iterm_name $iterm]]
      }
    }
    set box [$bterm getBBox]
    set x [expr {[ord::dbu_to_microns [$box xCenter]] + $::tile_clock_root_offset}]
    set y [ord::dbu_to_microns [$box yCenter]]
    set inserted [insert_buffer -load_pins $loads -buffer_cell $::tile_clock_buffer \
      -buffer_name clock_port_$port_name -net_name clock_port_net_$port_name -location [list $x $y]]
    foreach iterm [[$block findInst [get_full_name $inserted]] getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    puts $report [format "  %-12s %d loads, buffer at %.2f %.2f um" $port_name [llength $loads] $x $y]
    incr added
  }
  puts $report "$added clock port buffers"
}

# The balance is struck in functional mode. With test_mode free, as the flow's SDC leaves
# it, the registers' latest arrival is that of scan_clk0 through the clock mux until the
# clk side passes it, and the first delay buffers seemed to add nothing.
proc cts_after_tree {} {
  set report [open $::out/reports/6_clock_leaves.txt w]
  split_wide_leaves $report
  tile_column_buffers $report
  clock_port_buffers $report
  close $report
  set heads [tile_clock_build]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports $::tile_clock_functional]
  set report [open $::out/reports/6_tile_clock.txt w]
  set failed [catch {tile_clock_balance {*}$heads $report} message]
  close $report
  unset_case_analysis [get_ports $::tile_clock_functional]
  if {$failed} {
    error $message
  }
}

# after the register tree: the spine tree from the port to the tile pins
proc tile_clock_build {} {
  set block [ord::get_db_block]
  set held [$block findNet tile_clock_held]
  set port_net [[$block findBTerm $::tile_clock_port] getNet]

  # columns, west to east, each with its two pins
  set columns {}
  foreach iterm [$held getITerms] {
    lassign [pin_centre $iterm] x y
    dict lappend columns [format %.3f $x] $iterm
  }
  set taps [lsort -real [dict keys $columns]]
  if {[llength $taps] != 4} {
    error "tile_clock: expected four columns of tile clock pins, found [llength $taps]"
  }
  set ys [lmap iterm [$held getITerms] {lindex [pin_centre $iterm] 1}]
  set spine_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]

  # column buffers, each between its two pins
  set column_nets {}
  foreach x $taps {
    set index [llength $column_nets]
    set net [clock_net tile_clock_column_net_$index]
    foreach iterm [dict get $columns $x] {
      $iterm disconnect
      $iterm connect $net
    }
    set inst [place_cell $::tile_clock_buffer tile_clock_column_$index $x $spine_y]
    [$inst findITerm Y] connect $net
    lappend column_nets [list $x $inst]
  }
  odb::dbNet_destroy $held

  # H-tree: two branch buffers over pairs of columns, one over both
  set branches {}
  foreach {west east} $column_nets {
    set index [llength $branches]
    set x [expr {([lindex $west 0] + [lindex $east 0]) / 2.0}]
    set net [clock_net tile_clock_branch_net_$index]
    [[lindex $west 1] findITerm A] connect $net
    [[lindex $east 1] findITerm A] connect $net
    set inst [place_cell $::tile_clock_buffer tile_clock_branch_$index $x $spine_y]
    [$inst findITerm Y] connect $net
    lappend branches [list $x $inst]
  }
  set centre_x [expr {([lindex $branches 0 0] + [lindex $branches 1 0]) / 2.0}]
  set net [clock_net tile_clock_centre_net]
  foreach branch $branches {
    [[lindex $branch 1] findITerm A] connect $net
  }
  set centre [place_cell $::tile_clock_buffer tile_clock_centre $centre_x $spine_y]
  [$centre findITerm Y] connect $net

  # trunk from the port along the spine, a buffer every tile_clock_trunk_step
  set port [lindex [$port_net getBTerms] 0]
  set port_x [ord::dbu_to_microns [[$port getBBox] xCenter]]
  set stages [expr {int(ceil(($centre_x - $port_x) / $::tile_clock_trunk_step))}]
  set load $centre
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set x [expr {$port_x + $::tile_clock_root_offset + $stage * ($centre_x - $port_x - $::tile_clock_root_offset) / $stages}]
    set net [clock_net tile_clock_trunk_net_$stage]
    [$load findITerm A] connect $net
    set load [place_cell $::tile_clock_buffer tile_clock_trunk_$stage $x $spine_y]
    [$load findITerm Y] connect $net
  }
  [$load findITerm A] connect $port_net

  # the registers' tree, fed from the west branch beside the west column
  set branch_net [$block findNet tile_clock_branch_net_0]
  set top_net [clock_net tile_clock_top_net]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $load} {
      $iterm disconnect
      $iterm connect $top_net
    }
  }
  set tap [place_cell $::tile_clock_buffer tile_clock_top_tap [lindex $taps 0] $spine_y]
  [$tap findITerm A] connect $branch_net
  [$tap findITerm Y] connect $top_net

  set top_heads {}
  foreach iterm [$top_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend top_heads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set column_heads [lmap column $column_nets {get_pins [[lindex $column 1] getName]/A}]
  return [list $top_heads $column_heads]
}

# The tile side's arrival is its pin's plus the view's latest insertion (max_clock_tree_path
# of the rising edge), since the registers at a tile's pins are among its latest.
proc view_insertion {lib pin} {
  set stream [open $lib]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "tile_clock: no pin $pin in $lib"
  }
  set group [string range $text $start [expr {$start + 2000}]]
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $group -> value]} {
    error "tile_clock: no max_clock_tree_path on $pin in $lib, so the tiles' insertion delay is unknown"
  }
  return $value
}

# registers of the top on paths to and from the tile pins
proc top_boundary_clocks {} {
  set clocks {}
  foreach tile_pin [get_pins $::tile_pattern/*] {
    set name [get_full_name $tile_pin]
    if {![regexp {/(req_|fill_|hit_cores|ready)} $name]} {
      continue
    }
    if {[get_property $tile_pin direction] eq "input"} {
      foreach start [get_fanin -to $tile_pin -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
          dict set clocks [get_full_name $start] $start
        }
      }
    } else {
      foreach end [get_fanout -from $tile_pin -endpoints_only -flat] {
        set end_name [get_full_name $end]
        set clock_pin [get_pins -quiet [string range $end_name 0 [string last / $end_name]-1]/CLK]
        if {[llength $clock_pin]} {
          dict set clocks [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return [dict values $clocks]
}

# registers of the top at its own functional ports, whose spread the sign-off's port skew judges
proc top_port_clocks {} {
  set clocks {}
  foreach port [get_ports $::clock_balance_port_patterns] {
    if {[get_property $port direction] eq "input"} {
      foreach end [get_fanout -from $port -endpoints_only -flat] {
        set end_name [get_full_name $end]
        set clock_pin [get_pins -quiet [string range $end_name 0 [string last / $end_name]-1]/CLK]
        if {[llength $clock_pin]} {
          dict set clocks [get_full_name $clock_pin] $clock_pin
        }
      }
    } else {
      foreach start [get_fanin -to $port -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
          dict set clocks [get_full_name $start] $start
        }
      }
    }
  }
  return [dict values $clocks]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay buffers go at the head of the early side, one at a time, until the top's side
# is within half a buffer of the tiles' side plus tile_clock_offset, or the difference
# changes sign. The tiles' side takes one in front of each column buffer. On global-route
# parasitics each pass routes its new buffers before the sides are read again.
proc tile_clock_balance {top_heads column_heads report {parasitics placement}} {
  set insertion [view_insertion [lindex $::macro_libs 0] $::tile_clock_pin]
  set tile_pins [get_pins $::tile_pattern/$::tile_clock_pin]
  set top_pins [top_boundary_clocks]
  set heads(top) [list $top_heads]
  set heads(tiles) [lmap pin $column_heads {list $pin}]
  set added 0
  set previous ""
  for {set pass 0} {$pass < 40} {incr pass} {
    estimate_parasitics -$parasitics
    set tile_side [expr {[mean_arrival $tile_pins] + $insertion}]
    set top_side [mean_arrival $top_pins]
    set difference [expr {$top_side - $tile_side - $::tile_clock_offset}]
    puts $report [format "pass %2d  top registers %7.1f ps  tiles %7.1f ps (pins %.1f + view %.1f)  top - tiles %6.1f ps" \
      $pass $top_side $tile_side [expr {$tile_side - $insertion}] $insertion [expr {$top_side - $tile_side}]]
    if {abs($difference) <= $::tile_clock_tolerance
        || ($previous ne "" && $previous * $difference < 0)} {
      break
    }
    set side [expr {$difference < 0 ? "top" : "tiles"}]
    set next {}
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    foreach loads $heads($side) {
      set location [lmap value [[[ord::get_db_block] findITerm [get_full_name [lindex $loads 0]]] getAvgXY] {
        expr {$value}
      }]
      set inserted [insert_buffer -load_pins $loads -buffer_cell $::tile_clock_delay_buffer \
        -buffer_name tile_clock_delay_$added -net_name tile_clock_delay_net_$added \
        -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]]]
      foreach iterm [[[ord::get_db_block] findInst [get_full_name $inserted]] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setSigType CLOCK
        }
      }
      lappend next [list [get_pins [get_full_name $inserted]/A]]
      puts $report "  delay buffer [get_full_name $inserted] on the $side side"
      incr added
    }
    set heads($side) $next
    set previous $difference
    if {$parasitics eq "global_routing"} {
      legalize
      global_route -end_incremental
    }
  }
  if {abs($difference) > 2 * $::tile_clock_tolerance} {
    error "tile_clock: the sides are still [format %.1f $difference] ps from their offset after $added delay buffers"
  }
}

# The balance is struck again on global-route parasitics, because the two sides' wires
# differ from their placement estimates by different amounts: the routed top of commit
# ff984fc read its registers 44 ps later against the tiles than the tree stage had, and
# a tree of other leaves 24 ps later again. The heads are the tap's loads on the top's
# side and the column buffers on the tiles' side, so any delay buffers of the tree stage
# stay where they are.
proc grt_after_route {} {
  set block [ord::get_db_block]
  set tap [$block findInst tile_clock_top_tap]
  if {$tap eq "NULL"} {
    error "tile_clock: no tile_clock_top_tap in the database"
  }
  set top_heads {}
  foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend top_heads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set column_heads {}
  for {set index 0} {$index < 4} {incr index} {
    lappend column_heads [get_pins tile_clock_column_$index/A]
  }
  # insert_buffer asks the detailed placer for a legal site, which must have its rows
  # loaded in this session (without them it stopped on a division by zero).
  legalize
  set_case_analysis 0 [get_ports $::tile_clock_functional]
  set report [open $::out/reports/7_tile_clock.txt w]
  set failed [catch {tile_clock_balance $top_heads $column_heads $report global_routing} message]
  close $report
  unset_case_analysis [get_ports $::tile_clock_functional]
  if {$failed} {
    error $message
  }
}

# Balance of the routed top
# The trees are balanced on estimated wires, and each clock gate's branch then moves by its
# own amount once routed: in the routed top of commit b570d39 the requests took clk at 559 to
# 567 ps at SS, the returning hits at 653 to 691 ps and the tiles' columns 28 ps apart. On the
# routed database, with extracted wires, every register of the top and every tile's clock pin
# is given a floor below the top's latest register of its clock, and delay buffers go ahead
# of the highest cell inputs whose registers are all below their floors.

# the input through which a cell passes its clock
proc clock_input {inst} {
  foreach name {CLK A1 A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# clock inputs from a sink up to the clock port, the sink first
proc clock_ancestors {iterm} {
  set chain [list $iterm]
  while {[llength $chain] < 60} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return $chain
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "clock balance: [$net getName] has no driver"
    }
    set iterm [clock_input [$driver getInst]]
    if {$iterm eq ""} {
      error "clock balance: [[$driver getInst] getName] passes no clock"
    }
    lappend chain $iterm
  }
  error "clock balance: no clock port above [iterm_name [lindex $chain 0]]"
}

# Sinks with their floors (ps): the top's flip-flops of the clock, with those on the tile
# pins' paths and at the top's own ports held closer to the latest, and the tiles' pins, for
# which the view's latest insertion stands for the registers inside.
proc clock_floors {clock} {
  set boundary {}
  foreach pin [concat [top_boundary_clocks] [top_port_clocks]] {
    dict set boundary [get_full_name $pin] $::clock_balance_top_spread
  }
  set latest ""
  set registers {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match $::tile_pattern/* $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set spread $::clock_balance_other_spread
    if {[dict exists $boundary $name]} {
      set spread [dict get $boundary $name]
    }
    lappend registers [list [sta::sta_to_db_pin $pin] $arrival $spread]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    error "clock balance: no register of the top on $clock"
  }
  set insertion [view_insertion [lindex $::macro_libs 0] $clock]
  set floors {}
  foreach register $registers {
    lassign $register iterm arrival spread
    lappend floors [list $iterm $arrival [expr {$latest - $spread}]]
  }
  foreach pin [get_pins $::tile_pattern/$clock] {
    set arrival [expr {[get_property $pin arrival_max_rise] + $insertion}]
    lappend floors [list [sta::sta_to_db_pin $pin] $arrival [expr {$latest - $::clock_balance_tile_lead}]]
  }
  return [list $latest $floors]
}

# Each sink's shortfall is its floor less its arrival. A cell input may be delayed by the
# least shortfall of the sinks below it, less what the inputs above it already add, in whole
# buffers, so the chains go as high in the tree as they can and the rest is made up below.
proc clock_balance_plan {floors rounding} {
  set shortfall [dict create]
  set chains {}
  foreach floor $floors {
    lassign $floor sink arrival target
    set missing [expr {$target - $arrival}]
    set chain [lreverse [clock_ancestors $sink]]
    lappend chains $chain
    foreach iterm $chain {
      set name [iterm_name $iterm]
      if {![dict exists $shortfall $name] || $missing < [dict get $shortfall $name]} {
        dict set shortfall $name $missing
      }
    }
  }
  set plan [dict create]
  foreach chain $chains {
    set above 0.0
    foreach iterm $chain {
      set name [iterm_name $iterm]
      set buffers [expr {int(floor(([dict get $shortfall $name] - $above) / $::clock_balance_step + $rounding))}]
      if {$buffers > 0} {
        dict set plan $name [list $iterm $buffers [expr {[dict get $shortfall $name] - $above}]]
        set above [expr {$above + $buffers * $::clock_balance_step}]
      }
    }
  }
  return $plan
}

proc clock_balance_insert {plan report first} {
  set block [ord::get_db_block]
  set added $first
  dict for {name entry} $plan {
    lassign $entry iterm buffers shortfall
    # A buffer for a tile's pin goes beside the pin's driver, since one legalized at the pin
    # left the tile's neighbouring pins without an access point for the detailed router.
    set place $iterm
    if {[[[$iterm getInst] getMaster] isBlock]} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set place $other
        }
      }
    }
    lassign [$place getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set load [get_pins $name]
    for {set count 0} {$count < $buffers} {incr count} {
      set inserted [insert_buffer -load_pins $load -buffer_cell $::tile_clock_delay_buffer \
        -buffer_name clock_balance_delay_$added -net_name clock_balance_net_$added -location $location]
      set buffer [$block findInst [get_full_name $inserted]]
      foreach pin [$buffer getITerms] {
        if {[$pin getNet] ne "NULL"} {
          [$pin getNet] setSigType CLOCK
        }
      }
      # the old wire ends where the load was, so the driver's net is routed again
      set driver_net [[$buffer findITerm A] getNet]
      if {[$driver_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$driver_net getWire]
      }
      set load [get_pins [get_full_name $inserted]/A]
      incr added
    }
    puts $report [format "  %-60s %5.1f ps short, %d delay buffers" $name $shortfall $buffers]
  }
  return [expr {$added - $first}]
}

proc clock_balance_summary {clock floors report} {
  set groups [dict create]
  foreach floor $floors {
    lassign $floor iterm arrival target
    set name [[$iterm getInst] getName]
    regsub -all {\\?\[[0-9]+\\?\]} $name {} group
    dict lappend groups $group [list $arrival [expr {$target - $arrival}]]
  }
  foreach group [lsort [dict keys $groups]] {
    set rows [dict get $groups $group]
    set arrivals [lmap row $rows {lindex $row 0}]
    set worst [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
    puts $report [format "  %-8s %-50s %4d  %7.1f %7.1f  short %6.1f" $clock $group [llength $rows] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $worst]
  }
}

# The balance is struck in functional mode on the routed wires of the session's SPEF. A net
# that takes a new buffer loses its extracted wire until it is routed again, so arrivals read
# after an insertion are early by that wire's delay, and a second reading before the reroute
# added buffers where none were missing. The routed ECO therefore reads them again only after
# it has routed and extracted the changed nets (flow/eco_slew.tcl), and repeats until no sink
# is below its floor by a whole buffer. The first reading also takes a sink three quarters of
# a buffer short (rounding 0.25). Later ones take only whole buffers, since each reroute moves
# a few sinks by a ps or two across that threshold: in a trial build of the routed top the
# third reading put a buffer on each of 11 registers 15.0 to 15.7 ps short. Returns the number
# of delay buffers added.
proc eco_clock_balance {report_file {rounding 0.25}} {
  set_case_analysis 0 [get_ports $::tile_clock_functional]
  set report [open $report_file w]
  # buffer names run on across the passes of one session
  if {![info exists ::clock_balance_named]} {
    set ::clock_balance_named 0
  }
  set failed [catch {
    set added 0
    foreach clock $::clock_balance_clocks {
      lassign [clock_floors $clock] latest floors
      puts $report [format "%s: top's latest register %.1f ps, floors %.1f ps (tile paths), %.1f ps (other) and %.1f ps (tiles)" \
        $clock $latest [expr {$latest - $::clock_balance_top_spread}] [expr {$latest - $::clock_balance_other_spread}] \
        [expr {$latest - $::clock_balance_tile_lead}]]
      clock_balance_summary $clock $floors $report
      set plan [clock_balance_plan $floors $rounding]
      set count [clock_balance_insert $plan $report $::clock_balance_named]
      puts $report "$clock: $count delay buffers at [dict size $plan] inputs"
      incr added $count
      incr ::clock_balance_named $count
    }
  } message]
  close $report
  unset_case_analysis [get_ports $::tile_clock_functional]
  if {$failed} {
    error $message
  }
  return $added
}
