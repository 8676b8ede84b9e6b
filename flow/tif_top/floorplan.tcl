set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set core_site [$lib findSite $::site]
  if {$core_site ne "NULL"} {
    break
  }
}

# tiles by name
set tiles {}
foreach inst [$block getInsts] {
  if {[string match $::tile_pattern [$inst getName]]} {
    regexp {(\d+)$} [$inst getName] -> index
    lappend tiles [list $index $inst]
  }
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 8} {
  error "floorplan: found [llength $tiles] instances named $::tile_pattern, expected 8"
}

# outline from the tile abstract
set master [[lindex $tiles 0 1] getMaster]
set tile_width [ord::dbu_to_microns [$master getWidth]]
set tile_height [ord::dbu_to_microns [$master getHeight]]
set channel [expr {$::column_pitch - $tile_width}]
if {$channel < $::channel_min || $channel > $::channel_max} {
  error "floorplan: tile width $tile_width um leaves a $channel um channel at a $::column_pitch um pitch"
}

# placement grid of the tiles
# A tile's x is a multiple of the site width and of the pitch of every layer that carries
# one of its signal pins, so its pins stay on the top's tracks in both orientations.
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set x_grid [$core_site getWidth]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pitch [[$box getTechLayer] getPitch]
      set x_grid [expr {$x_grid / [gcd $x_grid $pitch] * $pitch}]
    }
  }
}
set row_height [$core_site getHeight]
set margin [ord::microns_to_dbu $::core_margin]
if {$margin % [$core_site getWidth] != 0} {
  error "floorplan: a core margin of $::core_margin um is off the site grid"
}

proc snap {value grid mode} {
  return [expr {int([tcl::mathfunc::$mode [expr {double($value) / $grid}]]) * $grid}]
}
set first_x [snap [ord::microns_to_dbu $::west_strip] $x_grid round]
set pitch_x [snap [ord::microns_to_dbu $::column_pitch] $x_grid round]

# The die is an odd number of bumps high, so the spine's centre line falls on a bump
# row and every tile, mirrored or not, sees the same bumps. Its width ends at the last
# column and its margin.
set columns 4
set tile_width_dbu [$master getWidth]
set tile_height_dbu [$master getHeight]
if {$tile_height_dbu % $row_height != 0} {
  error "floorplan: tile height $tile_height um is not a whole number of rows"
}
set die_width_dbu [expr {$first_x + ($columns - 1) * $pitch_x + $tile_width_dbu + $margin}]
set die_width [ord::dbu_to_microns $die_width_dbu]
set height_needed [expr {2 * ($tile_height + $::edge_margin) + $::spine_width}]
set bump_rows [expr {int(ceil($height_needed / $::bump_pitch))}]
if {$bump_rows % 2 == 0} {
  incr bump_rows
}
set die_height [expr {$bump_rows * $::bump_pitch}]
set spine_centre [ord::microns_to_dbu [expr {$die_height / 2.0}]]

# The spine is a whole number of rows, centred on the bump row. The core spans the
# tile rows and no more, so no row, rail or cell of the top lies in the strips
# between the tiles and the die's north and south edges.
set spine_rows [expr {[ord::microns_to_dbu $::spine_width] / $row_height}]
set spine_dbu [expr {$spine_rows * $row_height}]
set south_y [expr {$spine_centre - $spine_dbu / 2 - $tile_height_dbu}]
set north_y [expr {$south_y + $tile_height_dbu + $spine_dbu}]
set core_top [expr {$north_y + $tile_height_dbu}]

initialize_floorplan -site $::site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $::core_margin [ord::dbu_to_microns $south_y] \
    [expr {$die_width - $::core_margin}] [ord::dbu_to_microns $core_top]]

# tile placement
foreach tile $tiles {
  lassign $tile index inst
  set x [ord::dbu_to_microns [expr {$first_x + ($index / 2) * $pitch_x}]]
  if {$index % 2 == 0} {
    place_inst -name [$inst getName] -location [list $x [ord::dbu_to_microns $south_y]] \
      -orientation R0 -status FIRM
  } else {
    place_inst -name [$inst getName] -location [list $x [ord::dbu_to_microns $north_y]] \
      -orientation MX -status FIRM
  }
}

# keep-outs
cut_rows -halo_width_x $::tile_halo -halo_width_y $::tile_halo

# The channels between the columns carry wires only, so the row pieces left there
# are removed, with their taps and rails.
set halo [ord::microns_to_dbu $::tile_halo]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $first_x - $halo && \
      ([$box yMax] <= $south_y + $tile_height_dbu + $halo || [$box yMin] >= $north_y - $halo)} {
    odb::dbRow_destroy $row
    incr removed
  }
}
foreach tile $tiles {
  set box [[lindex $tile 1] getBBox]
  create_blockage -region [list \
    [expr {[ord::dbu_to_microns [$box xMin]] - $::tile_halo}] \
    [expr {[ord::dbu_to_microns [$box yMin]] - $::tile_halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $::tile_halo}] \
    [expr {[ord::dbu_to_microns [$box yMax]] + $::tile_halo}]]
}

puts [format "floorplan: die %.3f x %.0f um, tile %.3f x %.3f um, column pitch %.3f um, spine %.3f um,\
  %d channel rows removed" $die_width $die_height $tile_width $tile_height [ord::dbu_to_microns $pitch_x] \
  [ord::dbu_to_microns $spine_dbu] $removed]
