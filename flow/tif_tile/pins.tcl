# Pin order along the north (spine) edge, from west to east. The spine's registers
# sit at its west end, so the returning hits and ready come first, where their
# wires to the spine return register are shortest. The request and fill buses
# follow, split by the clocks and resets so that the tile's clock roots are near
# the middle of the edge. The ring ports are last, because the ring advances
# east from column to column.
set north_groups {
  {hit_cores ready}
  {req_valid req_data}
  {clk rst scan_clk test_mode scan_en}
  {fill_valid fill_data}
  {ring_clk ring_rst ring_in_frame ring_in_data ring_out_frame ring_out_data}
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $micron}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $micron}]

# M3 track positions
set track_pitch 0.036
set track_offset 0.009
proc on_track {x} {
  global track_pitch track_offset
  return [expr {$track_offset + $track_pitch * round(($x - $track_offset) / $track_pitch)}]
}

# Pins on M3 every 10 tracks (0.36 um), with 1.0 um between groups.
set pin_size {0.018 0.2}
set pin_pitch 0.36
set group_gap 1.0
set edge_clearance 1.0

# The scan chains are vertical stripes of the tile, west to east, each entered and
# left at the spine edge. A chain's scan_in and scan_out pair goes into the order
# where the walk along the edge reaches the middle of its stripe, so the rest of the
# order is unchanged and each pair sits above its own stripe.
set scan_in [port_bits scan_in]
set scan_out [port_bits scan_out]
set chains [llength $scan_in]

set items {}
set group_pins {}
foreach group $north_groups {
  set pins {}
  foreach port $group {
    lappend pins {*}[port_bits $port]
  }
  lappend group_pins $pins
}
set pin_count [expr {[llength [concat {*}$group_pins]] + 2 * $chains}]
set span [expr {($pin_count - 1) * $pin_pitch + ([llength $group_pins] - 1) * $group_gap}]
if {$span > $die_width - 2 * $edge_clearance} {
  error "pins: $pin_count north pins need $span um"
}

# nominal positions, centred, then the scan pairs at their stripes
set x [expr {($die_width - $span) / 2 + $chains * $pin_pitch}]
foreach pins $group_pins {
  foreach pin $pins {
    lappend items [list $x $pin]
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x - $pin_pitch + $group_gap}]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set centre [expr {($chain + 0.5) * $die_width / $chains}]
  lappend items [list [expr {$centre - $pin_pitch / 2}] [lindex $scan_in $chain] [lindex $scan_out $chain]]
}
set items [lsort -real -index 0 $items]

set cursor $edge_clearance
foreach item $items {
  set pins [lrange $item 1 end]
  set x [expr {max($cursor, [lindex $item 0])}]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M3 -location [list [on_track $x] [expr {$die_height - 0.1}]] \
      -pin_size $pin_size -placed_status
    set x [expr {$x + $pin_pitch}]
  }
  set cursor $x
}
if {$cursor - $pin_pitch > $die_width - $edge_clearance} {
  error "pins: the north edge needs up to $cursor um of $die_width um"
}

# every port must have been placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place in the pin order"
  }
}
