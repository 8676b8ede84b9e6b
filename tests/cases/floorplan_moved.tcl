# A copy of a placed database with faults that check_floorplan must name. At the tile a
# scan pin is moved to the south edge, a request pin up to M7 and the first hit pin to
# the east end of the spine edge. At the top tile 3 is moved 3 um east, a scan pin to the
# north edge and a fill pin to the south end of the west edge. At both levels every
# third logic cell that has an SLVT twin takes it, a third of the cells against the 25%
# limit.
source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc find_port {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string map {\\ {}} [$bterm getName]] eq $name} {
      return [$bterm getName]
    }
  }
  error "no port $name"
}

if {$::env(LEVEL) eq "tif_tile"} {
  place_pin -pin_name [find_port "scan_in\[3\]"] -layer M3 -force_to_die_boundary \
    -location [list 20.0 [ord::dbu_to_microns [$die yMin]]] -pin_size {0.018 0.2}
  place_pin -pin_name [find_port "req_data\[1\]"] -layer M7 -force_to_die_boundary \
    -location [list 30.0 [ord::dbu_to_microns [$die yMax]]] -pin_size {0.032 0.2}
  place_pin -pin_name [find_port "hit_cores\[0\]"] -layer M3 -force_to_die_boundary \
    -location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.5}] [ord::dbu_to_microns [$die yMax]]] \
    -pin_size {0.018 0.2}
} else {
  set tile [$block findInst u_tile_3]
  lassign [$tile getLocation] x y
  $tile setPlacementStatus PLACED
  $tile setLocation [expr {$x + [ord::microns_to_dbu 3.0]}] $y
  $tile setPlacementStatus FIRM
  place_pin -pin_name [find_port "scan_out\[10\]"] -layer M5 -force_to_die_boundary \
    -location [list 30.0 [ord::dbu_to_microns [$die yMax]]] -pin_size {0.024 0.2}
  place_pin -pin_name [find_port "fill_data\[0\]"] -layer M4 -force_to_die_boundary \
    -location [list 0 4.0] -pin_size {0.2 0.024}
}

read_lef [cell_lef SL]
set db [ord::get_db]
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DECAP* $name] || [string match FILL* $name] || [string match TAPCELL* $name]} {
    continue
  }
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin] && [incr index] % 3 == 0} {
    $inst swapMaster [$db findMaster $twin]
  }
}

write_db $::env(OUT)
