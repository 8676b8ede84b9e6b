# LEVEL=tif_top ODB=build/tif_top/5_place.odb openroad -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set odb $::env(ODB)

# CHAINS=0 names a database whose chains are not stitched yet, and the chain check is then
# reported as skipped.
set check_chains [expr {![info exists ::env(CHAINS)] || $::env(CHAINS) ne "0"}]

source flow/platform.tcl
source flow/$level/settings.tcl
read_db $odb
set block [ord::get_db_block]

# targets
# Cell area only grows after placement (clock tree, hold buffers, resizing), so a placed
# database above the routed utilization target has already missed it.
set utilization_max 58.0
set slvt_max 25.0
set aspect_min 1.3
set aspect_max 1.7
set column_pitch_target 100.0
set position_tolerance 0.1
set channel_max 12.0
set signal_top [dict create tif_tile M5 tif_top M7]
set chain_length_max 400
set chain_spread_max 5.0
set tile_pattern u_tile_*

set failures 0
proc report {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# A check whose script stops counts as failed.
proc check {name script} {
  if {[catch {uplevel #0 $script} result]} {
    report $name 0 "cannot run: $result"
  } else {
    report $name {*}$result
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_text {box} {
  return [format "(%.2f %.2f %.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc is_tile {inst} {
  return [string match $::tile_pattern [$inst getName]]
}

proc tiles {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_tile $inst]} {
      regexp {(\d+)$} [$inst getName] -> index
      lappend found [list $index $inst]
    }
  }
  if {[llength $found] != 8} {
    error "found [llength $found] instances named $::tile_pattern"
  }
  return [lsort -integer -index 0 $found]
}

# die edges that a pin shape touches, in the frame of the box x0 y0 x1 y1
proc edges_of {box x0 y0 x1 y1} {
  set edges {}
  if {[$box xMin] <= $x0} { lappend edges west }
  if {[$box xMax] >= $x1} { lappend edges east }
  if {[$box yMin] <= $y0} { lappend edges south }
  if {[$box yMax] >= $y1} { lappend edges north }
  return $edges
}

proc bterm_edges {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend edges {*}[edges_of $box [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    }
  }
  return [lsort -unique $edges]
}

proc mterm_edges {mterm width height} {
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend edges {*}[edges_of $box 0 0 $width $height]
    }
  }
  return [lsort -unique $edges]
}

proc wire_layers {wire} {
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT
        || $opcode == $odb::dbWireDecoder_JUNCTION} {
      lappend layers [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[[$decoder getTechVia] getTopLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc is_scan_name {name} {
  return [expr {[string match scan_in* $name] || [string match scan_out* $name]}]
}

# hold repair puts delay cells (HB) on the scan paths of a routed level
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# nets reached from a net through buffers, either way, since the flow buffers the ports
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![is_buffer $inst]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {[$other getSigType] ni {POWER GROUND} && $next ne "NULL" && $next ni $nets} {
          lappend nets $next
        }
      }
    }
  }
  return $nets
}

proc tile_pin_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach reached [buffered_nets $net] {
    foreach iterm [$reached getITerms] {
      if {[is_tile [$iterm getInst]]} {
        return $iterm
      }
    }
  }
  return NULL
}

# utilization
check utilization {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set cell_area 0.0
  set blocked_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      set halo [expr {[info exists tile_halo] ? $tile_halo : 0.0}]
      set blocked_area [expr {$blocked_area + ([um [$box getDX]] + 2 * $halo) * ([um [$box getDY]] + 2 * $halo)}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  if {$cell_area == 0.0} {
    error "no placed standard cells"
  }
  set free_area [expr {$core_area - $blocked_area}]
  set percent [expr {100.0 * $cell_area / $free_area}]
  list [expr {$percent <= $utilization_max}] \
    [format "%.1f%% of %.0f um2 free core (%.0f um2 of cells and taps), at most %.0f%%" \
      $percent $free_area $cell_area $utilization_max]
}

# SLVT share of the logic cells
# Fillers, decaps and taps carry no logic and are left out of both counts.
check slvt_share {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"
        || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "no logic cells"
  }
  set percent [expr {100.0 * $slvt / $cells}]
  list [expr {$percent <= $slvt_max}] [format "%d of %d logic cells SLVT, %.1f%% (at most %.0f%%)" \
    $slvt $cells $percent $slvt_max]
}

# aspect ratio of the tile
check aspect_ratio {
  if {$level eq "tif_tile"} {
    set die [$block getDieArea]
    set width [um [$die dx]]
    set height [um [$die dy]]
  } else {
    set master [[lindex [tiles] 0 1] getMaster]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
  }
  set ratio [expr {$width / $height}]
  list [expr {$ratio >= $aspect_min && $ratio <= $aspect_max}] \
    [format "tile %.3f x %.3f um, %.3f (%.1f to %.1f)" $width $height $ratio $aspect_min $aspect_max]
}

# tile pin sides, in the tile's own coordinates
check tile_pin_sides {
  if {$level eq "tif_tile"} {
    set die [$block getDieArea]
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr count
      if {[bterm_edges $bterm] ne "north"} {
        lappend wrong "[$bterm getName] on [bterm_edges $bterm]"
      }
    }
  } else {
    set master [[lindex [tiles] 0 1] getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set wrong {}
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr count
      set edges [mterm_edges $mterm $width $height]
      if {$edges ne "north"} {
        lappend wrong "[$mterm getName] on $edges"
      }
    }
  }
  if {$count == 0} {
    error "the tile has no signal pins"
  }
  list [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "$count pins, all on the north (spine) edge" : \
      "[llength $wrong] of $count off their edge: [lrange $wrong 0 4]"}]
}

# tile pin order along the spine edge, west to east
# The scan pairs sit between the other pins, above their own chains, so the other pins
# and the scan pins are each held to their own order.
set spine_pin_order {
  hit_cores ready req_valid req_data clk rst scan_clk test_mode scan_en fill_valid fill_data
  ring_clk ring_rst ring_in_frame ring_in_data ring_out_frame ring_out_data
}
proc bit_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} [string map {\\ {}} $name] -> base index]} {
    return [list $base $index]
  }
  return [list [string map {\\ {}} $name] 0]
}
check tile_pin_order {
  set pins {}
  if {$level eq "tif_tile"} {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      lappend pins [list [um [[$bterm getBBox] xCenter]] [$bterm getName]]
    }
  } else {
    foreach mterm [[[lindex [tiles] 0 1] getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      lappend pins [list [um [[$mterm getBBox] xCenter]] [$mterm getName]]
    }
  }
  set found {}
  set scan_found {}
  foreach pin [lsort -real -index 0 $pins] {
    set key [bit_key [lindex $pin 1]]
    if {[is_scan_name [lindex $key 0]]} {
      lappend scan_found $key
    } else {
      lappend found $key
    }
  }
  set expected {}
  foreach port $spine_pin_order {
    lappend expected {*}[lsort -integer -index 1 [lsearch -all -inline -index 0 $found $port]]
  }
  set chains [llength [lsearch -all -index 0 $scan_found scan_in]]
  set scan_expected {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend scan_expected [list scan_in $chain] [list scan_out $chain]
  }
  set wrong {}
  if {[llength $expected] != [llength $found]} {
    lappend wrong "[expr {[llength $found] - [llength $expected]}] pins of no port in the order"
  }
  foreach have $found want $expected {
    if {$have ne $want} {
      lappend wrong "[join $have {[}]\] where [join $want {[}]\] belongs"
      break
    }
  }
  foreach have $scan_found want $scan_expected {
    if {$have ne $want} {
      lappend wrong "[join $have {[}]\] where [join $want {[}]\] belongs"
      break
    }
  }
  list [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] == 0 ? "[llength $found] pins in the spine order, $chains scan pairs in chain order" : \
      [join $wrong {; }]}]
}

# routing layers
check routing_layers {
  set top [layer_number [dict get $signal_top $level]]
  set wrong {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        if {[[$box getTechLayer] getRoutingLevel] > $top} {
          lappend wrong "pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {$level eq "tif_top"} {
    foreach mterm [[[lindex [tiles] 0 1] getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getRoutingLevel] > [layer_number M5]} {
            lappend wrong "tile pin [$mterm getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }
  }
  set wires 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach guide [$net getGuides] {
      incr wires
      if {[[$guide getLayer] getRoutingLevel] > $top} {
        lappend wrong "guide of [$net getName] on [[$guide getLayer] getName]"
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach layer [wire_layers $wire] {
        incr wires
        if {[layer_number $layer] > $top} {
          lappend wrong "wire of [$net getName] on $layer"
        }
      }
    }
  }
  if {[info exists max_routing_layer] && [layer_number $max_routing_layer] > $top} {
    lappend wrong "max_routing_layer $max_routing_layer"
  }
  list [expr {[llength $wrong] == 0}] \
    [format "%d pin shapes, %d guides and wire layers, limit %s%s" $pins $wires \
      [dict get $signal_top $level] \
      [expr {[llength $wrong] == 0 ? "" : ": [lrange $wrong 0 4]"}]]
}

# top: tiles, keep-outs and top pins
if {$level eq "tif_top"} {

  check tile_orientation {
    set wrong {}
    set spine_centre [expr {[um [[$block getDieArea] yMin]] + [um [[$block getDieArea] dy]] / 2.0}]
    foreach tile [tiles] {
      lassign $tile index inst
      set box [$inst getBBox]
      if {$index % 2 == 0} {
        set ok [expr {[$inst getOrient] eq "R0" && [um [$box yMax]] <= $spine_centre}]
      } else {
        set ok [expr {[$inst getOrient] eq "MX" && [um [$box yMin]] >= $spine_centre}]
      }
      if {!$ok || ![$inst isFixed]} {
        lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus] at [box_text $box]"
      }
    }
    list [expr {[llength $wrong] == 0}] \
      [expr {[llength $wrong] == 0 ? "even tiles R0 south, odd tiles MX north, all fixed" : $wrong}]
  }

  check column_pitch {
    set wrong {}
    set pitches {}
    set all [tiles]
    for {set column 0} {$column < 4} {incr column} {
      set south [lindex $all [expr {2 * $column}] 1]
      set north [lindex $all [expr {2 * $column + 1}] 1]
      set x [um [[$south getBBox] xMin]]
      if {abs($x - [um [[$north getBBox] xMin]]) > $position_tolerance} {
        lappend wrong "column $column rows differ in x"
      }
      if {$column > 0} {
        set pitch [expr {$x - $previous}]
        lappend pitches [format %.3f $pitch]
        if {abs($pitch - $column_pitch_target) > $position_tolerance} {
          lappend wrong "pitch $pitch before column $column"
        }
      }
      set previous $x
    }
    list [expr {[llength $wrong] == 0}] \
      [format "pitches %s um, target %.0f +- %.1f%s" [join $pitches ", "] $column_pitch_target \
        $position_tolerance [expr {[llength $wrong] == 0 ? "" : ": $wrong"}]]
  }

  check channel_width {
    set all [tiles]
    set widths {}
    for {set column 0} {$column < 3} {incr column} {
      set west [[lindex $all [expr {2 * $column}] 1] getBBox]
      set east [[lindex $all [expr {2 * $column + 2}] 1] getBBox]
      lappend widths [um [expr {[$east xMin] - [$west xMax]}]]
    }
    for {set column 0} {$column < 4} {incr column} {
      set south [[lindex $all [expr {2 * $column}] 1] getBBox]
      set north [[lindex $all [expr {2 * $column + 1}] 1] getBBox]
      lappend widths [um [expr {[$north yMin] - [$south yMax]}]]
    }
    set widest [tcl::mathfunc::max {*}$widths]
    set narrowest [tcl::mathfunc::min {*}$widths]
    list [expr {$widest <= $channel_max && $narrowest > 0}] \
      [format "columns %.3f um, spine %.3f um, widest %.3f, at most %.0f" \
        [lindex $widths 0] [lindex $widths 3] $widest $channel_max]
  }

  check keep_outs {
    set zones {}
    foreach tile [tiles] {
      set box [[lindex $tile 1] getBBox]
      set halo [ord::microns_to_dbu $tile_halo]
      lappend zones [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set wrong {}
    set cells 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      incr cells
      set box [$inst getBBox]
      foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          lappend wrong [$inst getName]
          break
        }
      }
    }
    list [expr {[llength $wrong] == 0}] \
      [format "%d cells, %d inside a tile or its %.2f um halo%s" $cells [llength $wrong] $tile_halo \
        [expr {[llength $wrong] == 0 ? "" : ": [lrange $wrong 0 4]"}]]
  }

  check top_pin_sides {
    set wrong {}
    set west 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr west
      if {[bterm_edges $bterm] ne "west"} {
        lappend wrong "[$bterm getName] on [bterm_edges $bterm]"
      }
    }
    list [expr {[llength $wrong] == 0}] \
      [format "%d ports, every one to be on the west edge%s" $west \
        [expr {[llength $wrong] == 0 ? "" : ": [llength $wrong] off it: [lrange $wrong 0 4]"}]]
  }

  # Nothing of the top lies between the tile rows and the die's north and south edges.
  check edge_strips {
    set low 1e12
    set high -1e12
    foreach tile [tiles] {
      set box [[lindex $tile 1] getBBox]
      set low [expr {min($low, [$box yMin])}]
      set high [expr {max($high, [$box yMax])}]
    }
    set wrong {}
    set rows 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $low || [$box yMax] > $high} {
        incr rows
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {![[$inst getMaster] isBlock] && ([$box yMin] < $low || [$box yMax] > $high)} {
        lappend wrong [$inst getName]
      }
    }
    list [expr {[llength $wrong] == 0 && $rows == 0}] \
      [format "%d cells and %d rows south of y %.2f or north of y %.2f um%s" [llength $wrong] $rows \
        [um $low] [um $high] [expr {[llength $wrong] == 0 ? "" : ": [lrange $wrong 0 4]"}]]
  }

  check west_pin_order {
    set previous_top -1e9
    set wrong {}
    set spans {}
    foreach patterns $west_pin_groups {
      set low 1e9
      set high -1e9
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set matched 1
          }
        }
        if {!$matched} {
          continue
        }
        set box [$bterm getBBox]
        set low [expr {min($low, [um [$box yMin]])}]
        set high [expr {max($high, [um [$box yMax]])}]
      }
      if {$low > $high} {
        error "no port matches [lindex $patterns 0]"
      }
      lappend spans [format "%s %.1f-%.1f" [lindex $patterns 0] $low $high]
      if {$low <= $previous_top} {
        lappend wrong "[lindex $patterns 0] overlaps the group south of it"
      }
      set previous_top $high
    }
    list [expr {[llength $wrong] == 0}] \
      [expr {[llength $wrong] == 0 ? "south to north: [join $spans {, }]" : $wrong}]
  }
}

# scan
check scan_flops {
  set plain {}
  set scan 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
      lappend plain [$inst getName]
    } elseif {[string match SDF* $name]} {
      incr scan
    }
  }
  if {$scan + [llength $plain] == 0} {
    error "no flops in the database"
  }
  list [expr {[llength $plain] == 0}] \
    [format "%d scan flops, %d plain flops%s" $scan [llength $plain] \
      [expr {[llength $plain] == 0 ? "" : ": [lrange $plain 0 4]"}]]
}

# Walk each chain from its scan_in port through SI pins (and lockup latch D pins) to a
# scan_out port. Buffers on the way are followed, but no other logic.
proc chain_length {bterm} {
  set net [$bterm getNet]
  set length 0
  set seen {}
  while 1 {
    set next {}
    set ends 0
    foreach reached [buffered_nets $net] {
      foreach iterm [$reached getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          lappend next [list 1 [[$inst findITerm QN] getNet]]
        } elseif {[string match $::lockup_latch $master] && $pin eq "D"} {
          lappend next [list 0 [[$inst findITerm Q] getNet]]
        } elseif {[is_tile $inst] && [string match scan_in* $pin]} {
          error "chain from [$bterm getName] enters [$inst getName]"
        }
      }
      foreach out [$reached getBTerms] {
        if {[string match scan_out* [$out getName]]} {
          incr ends
        }
      }
    }
    if {[llength $next] > 1} {
      error "chain from [$bterm getName] forks after $length flops"
    }
    if {[llength $next] == 0} {
      if {$ends == 1} {
        return $length
      }
      error "chain from [$bterm getName] ends after $length flops without a scan_out port"
    }
    lassign [lindex $next 0] step net
    if {$net in $seen} {
      error "chain from [$bterm getName] loops"
    }
    lappend seen $net
    incr length $step
  }
}

if {!$check_chains} {
  puts "SKIP scan_chains: CHAINS=0, the database is taken as not stitched"
} else {
  check scan_chains {
    set lengths {}
    foreach bterm [$block getBTerms] {
      if {![string match scan_in* [$bterm getName]] || [tile_pin_of $bterm] ne "NULL"} {
        continue
      }
      dict set lengths [$bterm getName] [chain_length $bterm]
    }
    if {[dict size $lengths] == 0} {
      error "no scan_in port of this level"
    }
    set values [dict values $lengths]
    set longest [tcl::mathfunc::max {*}$values]
    set shortest [tcl::mathfunc::min {*}$values]
    file mkdir build/check
    set stream [open build/check/$level.chains w]
    puts $stream $values
    close $stream
    if {$level eq "tif_top"} {
      set tile_file build/check/tif_tile.chains
      if {![file exists $tile_file]} {
        error "$tile_file is missing, so the balance over both levels is unknown"
      }
      set stream [open $tile_file]
      set tile_values [read $stream]
      close $stream
      set longest [tcl::mathfunc::max $longest {*}$tile_values]
      set shortest [tcl::mathfunc::min $shortest {*}$tile_values]
    }
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
    list [expr {$longest <= $chain_length_max && $spread <= $chain_spread_max}] \
      [format "%d chains of this level, %d to %d flops over the design, spread %.1f%% (at most %d, %.0f%%)" \
        [dict size $lengths] $shortest $longest $spread $chain_length_max $chain_spread_max]
  }
}

puts [expr {$failures == 0 ? "check_floorplan: $level passed" : "check_floorplan: $level failed $failures checks"}]
exit [expr {$failures == 0 ? 0 : 1}]
