set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set core [$block getCoreArea]
set spine_centre [expr {$die_height / 2.0}]
set pin_width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $::west_pin_layer] getWidth]]

# west edge groups
set groups {}
foreach patterns $::west_pin_groups {
  set names {}
  foreach pattern $patterns {
    set matches {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern $name]} {
        lappend matches $name
      }
    }
    lappend names {*}[lsort -dictionary $matches]
  }
  lappend groups $names
}

# the whole order, centred on the spine
set pin_count [llength [concat {*}$groups]]
set span [expr {($pin_count - 1) * $::west_pin_pitch + ([llength $groups] - 1) * $::west_group_gap}]
set lowest [expr {$spine_centre - $span / 2.0}]
set highest [expr {$lowest + $span}]
if {$lowest < [ord::dbu_to_microns [$core yMin]] || $highest > [ord::dbu_to_microns [$core yMax]]} {
  error "pins: the west edge needs y $lowest to $highest um beside a core of y\
    [ord::dbu_to_microns [$core yMin]] to [ord::dbu_to_microns [$core yMax]] um"
}

set y $lowest
foreach names $groups {
  foreach name $names {
    place_pin -pin_name $name -layer $::west_pin_layer -location [list 0 $y] \
      -pin_size [list $::pin_length $pin_width] -force_to_die_boundary
    set y [expr {$y + $::west_pin_pitch}]
  }
  set y [expr {$y - $::west_pin_pitch + $::west_group_gap}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: no place for [join $unplaced {, }]"
}
puts [format "pins: %d on the west edge from %.2f to %.2f um" $pin_count $lowest $highest]
