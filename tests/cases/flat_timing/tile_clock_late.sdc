# read after the functional constraints
# the net from the top's clock buffer into u_tile_3's clk pin gets 150 ps, far beyond
# the 44 ps port-register window, so the tile's boundary registers fall outside it.
set tile_clock [get_pins u_tile_3/clk]
foreach pin [get_fanin -to $tile_clock -flat -pin_levels 1] {
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  }
}
foreach pin [get_fanout -from $tile_clock -flat -pin_levels 1] {
  if {[get_property $pin direction] eq "input"} {
    set_assigned_delay -net -from $driver -to $pin 150
  }
}
