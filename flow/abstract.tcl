source flow/platform.tcl

set corner $::env(CORNER)
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/tif_tile/5_place.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/tif_tile_flow.sdc"}]
set out [expr {[info exists ::env(ABSTRACT_DIR)] ? $::env(ABSTRACT_DIR) : "build/tif_top/abstract"}]
file mkdir $out

# design and corner
# Each session loads one corner. With several loaded, write_timing_model gives every view
# the slow corner's clock-to-output, which hides hold misses at the top.
read_db $odb
foreach flavour {L SL} {
  foreach lib [corner_libs $corner $flavour] {
    read_liberty $lib
  }
}

# constraints
# write_timing_model folds the clock port's driving cell into every arc (about 25 ps), so the
# driving cell is kept off the clock ports while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  if {[llength $ports] > 0} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
read_sdc $sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The model is timed from the edge that the top's column buffers give every tile clock pin
# (clk in the release run of commit 01aa987: 21 to 23 ps at SS, 15 to 16 ps at TT, 12 to
# 13 ps at FF), not from an ideal one. Its ring_clk pins then saw up to 99 ps from distant
# drivers, and the ring hops read up to 14 ps worse in flat timing than through the view.
# The clock pins carry a limit on their transition, which the top must meet.
set clock_transition [dict get {SS 22 TT 16 FF 13} $corner]
set clock_transition_limit [dict get {SS 35 TT 28 FF 22} $corner]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set_input_transition $clock_transition [get_ports [get_full_name $source]]
  }
}

# parasitics
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Clocks are propagated once the tree is built, which leaves clkbuf cells. The model must
# carry no source latency, because the top adds its own.
set clock_tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# views
# The flow's view at SS and TT carries the latest clock-to-output paths, for setup, and that at
# FF the earliest, for hold. VIEW_ARCS (early or late) writes the other kind as well, as
# tif_tile_CORNER_early.lib or _late.lib, for the hand-off: a single view read up to 20 ps too
# much slack for hold at SS and for setup at FF against flat timing.
set arcs [expr {$corner eq "FF" ? "early" : "late"}]
set name tif_tile_$corner
if {[info exists ::env(VIEW_ARCS)]} {
  if {$::env(VIEW_ARCS) ni {early late}} {
    error "abstract: VIEW_ARCS is $::env(VIEW_ARCS), not early or late"
  }
  set arcs $::env(VIEW_ARCS)
  set name tif_tile_${corner}_$arcs
}
set lib $out/$name.lib
write_timing_model -library_name $name -cell_name tif_tile $lib
source flow/model_checks.tcl
model_check_derates $lib {clk ring_clk} [expr {$arcs eq "early"}] {5 20 50 100}

# Before the tree is built, write_timing_model still times the unbuffered clock nets as a
# clock tree path (hundreds of ps), which the top would subtract from every arc. Those
# groups are dropped, so the top sees the tile's registers at an ideal clock.
if {!$clock_tree} {
  set stream [open $lib]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set depth 0
  set count 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\) \{$} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth == 0} {
      lappend kept $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {[regexp {timing_type : (min|max)_clock_tree_path;} [join $group]]} {
        incr count
      } else {
        lappend kept {*}$group
      }
    }
  }
  set stream [open $lib w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
  puts "abstract: no clock tree, $count clock tree path groups dropped"
}
# The model's setup and hold at each input are scalars, timed at the slew that the SDC's
# driving cell gives, so a slow edge at a tile input goes unseen at the top. A 400 um wire
# into u_tile_6 arrived with 856 ps, and its input hold buffer then took 535 ps that the
# model left out (flat timing -83.4 ps where the top read +108.0 ps). Every data input
# therefore carries a limit on its transition, which the top's repair and sign-off obey.
set input_transition 100
set stream [open $lib]
set text [read $stream]
close $stream
set limited 0
set edited {}
foreach line [split $text "\n"] {
  lappend edited $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin_name]} {
    set pending_pin $pin_name
  } elseif {[info exists pending_pin] && [regexp {^(\s*)direction : input;} $line -> indent]} {
    if {$pending_pin ni {clk ring_clk scan_clk}} {
      lappend edited "${indent}max_transition : $input_transition;"
      incr limited
    } else {
      lappend edited "${indent}max_transition : $clock_transition_limit;"
    }
    unset pending_pin
  }
}
set stream [open $lib w]
puts -nonewline $stream [join $edited "\n"]
close $stream
puts "abstract: max_transition $input_transition ps on $limited inputs"

# The tile's M6 carries only its grid, whose straps are its supply pins, so the LEF
# leaves M6 open between them. The top's horizontal wires then pass over the tile rows
# as well as along the spine, where global route overflowed (911) at the spine's west
# end with every layer of the tile closed.
set open_layer M6
if {$corner eq "SS" && ![info exists ::env(VIEW_ARCS)]} {
  write_abstract_lef -bloat_occupied_layers $out/tif_tile.lef
  set stream [open $out/tif_tile.lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set in_obs 0
  set skipping 0
  set opened 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      set skipping 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skipping [expr {$layer eq $open_layer}]
      incr opened $skipping
    }
    if {!$skipping} {
      lappend kept $line
    }
  }
  if {$opened != 1} {
    error "abstract: expected one $open_layer obstruction in the LEF, found $opened"
  }
  set stream [open $out/tif_tile.lef w]
  puts -nonewline $stream [join $kept "\n"]
  close $stream
  puts "abstract: $open_layer left open over the tile except its supply pins"
}
puts "abstract: $lib ($arcs clock-to-output) from $odb with $sdc"
