set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_flop_of]

# clock port behind a clock pin, through clock gates, buffers and the clock mux
# The mux's A1 input is the functional clock, so a flop is filed under the domain
# that it belongs to in functional mode.
proc clock_root {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "stitch: clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  foreach pin {CLK A1 A} {
    set input [$inst findITerm $pin]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [clock_root $input]
    }
  }
  error "stitch: cannot trace the clock through [$inst getName]"
}

proc location {inst} {
  global micron
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}
foreach domain [dict keys $domains] {
  if {$domain ni $scan_domains} {
    error "stitch: flops clocked from $domain, which is not in scan_domains"
  }
}
set main_domain [lindex $scan_domains 0]
set tail_domains [lrange $scan_domains 1 end]

# chain lengths
# A level whose scan ports also serve hardened blocks names its own bits in scan_chain_bits.
set scan_in [port_bits scan_in]
set scan_out [port_bits scan_out]
if {[llength $scan_chain_bits]} {
  set scan_in [lmap bit $scan_chain_bits {lindex $scan_in $bit}]
  set scan_out [lmap bit $scan_chain_bits {lindex $scan_out $bit}]
}
set chains [llength $scan_in]
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]

# Each chain is a stripe of the main domain, in the order of its scan pins along
# their edge, walked away from the edge along one half and back along the other, so
# that both ends of a chain are near its pins. Pins on the north or south edge make
# vertical stripes, pins on the west or east edge horizontal ones.
set die [$block getDieArea]
set die_box [list [expr {double([$die xMin]) / $micron}] [expr {double([$die yMin]) / $micron}] \
  [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]
proc pin_edge {name} {
  global block micron die_box
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $micron}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $micron}]
  lassign $die_box x0 y0 x1 y1
  set distances [list [list west [expr {$x - $x0}]] [list east [expr {$x1 - $x}]] \
    [list south [expr {$y - $y0}]] [list north [expr {$y1 - $y}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}
set edge [pin_edge [lindex $scan_in 0]]
set along [expr {$edge in {north south} ? 0 : 1}]
set across [expr {1 - $along}]
set outward [expr {$edge in {north east} ? "-decreasing" : "-increasing"}]
set inward [expr {$outward eq "-decreasing" ? "-increasing" : "-decreasing"}]

set by_along [lsort -real -index 0 [lmap inst [dict get $domains $main_domain] {
  list [lindex [location $inst] $along] $inst
}]]
set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  if {$chain == $chains - 1} {
    set length [expr {[llength $by_along] - $start}]
  }
  set stripe [lmap pair [lrange $by_along $start [expr {$start + $length - 1}]] {lindex $pair 1}]
  incr start $length

  set half [expr {[llength $stripe] / 2}]
  set away [lsort -real $outward -index 0 [lmap inst [lrange $stripe 0 [expr {$half - 1}]] {
    list [lindex [location $inst] $across] $inst
  }]]
  set back [lsort -real $inward -index 0 [lmap inst [lrange $stripe $half end] {
    list [lindex [location $inst] $across] $inst
  }]]
  lappend order [lmap pair [concat $away $back] {lindex $pair 1}]
}

# The other domains close the last chain, farthest from the pins first.
set last [lindex $order end]
foreach domain $tail_domains {
  if {![dict exists $domains $domain]} continue
  set flops [lsort -real $inward -index 0 [lmap inst [dict get $domains $domain] {
    list [lindex [location $inst] $across] $inst
  }]]
  lappend last {*}[lmap pair $flops {lindex $pair 1}]
}
lset order end $last

# A synchronizer's first stage must feed only its second stage, so the second
# stage follows it in the chain, wherever the walk had put it. One gate (the
# synchronizer's reset) may stand between the stages.
proc follower {flop} {
  global scan_masters
  set nets [list [[$flop findITerm QN] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || [[$inst getMaster] getName] in $scan_masters} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $scan_masters && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
    }
  }
  error "stitch: no second stage after [$flop getName]"
}
foreach first [$block getInsts] {
  if {![string match $sync_first_stage [$first getName]]} continue
  set second [follower $first]
  set order [lmap chain $order {lsearch -all -inline -not -exact $chain $second}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [lsearch -exact [lindex $order $chain] $first]
    if {$index >= 0} {
      lset order $chain [linsert [lindex $order $chain] [expr {$index + 1}] $second]
    }
  }
}

# Remove a net that nothing reads any more, with the cell that drives it and,
# in turn, whatever fed only that cell.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread $input
  }
}

# connect
set latch_master [$db findMaster $lockup_latch]
set tie_nets {}
set summary {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm [lindex $scan_in $chain]] getNet]
  set previous ""
  set domain ""
  set latches 0
  foreach flop [lindex $order $chain] {
    set flop_domain [clock_root [$flop findITerm CLK]]

    # A lockup latch on the launching flop's clock holds the data for half a cycle
    # where the chain passes from one clock tree to another.
    if {$previous ne "" && $flop_domain ne $domain} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain\_$latches"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_$chain\_$latches\_q"]
      [$latch findITerm Q] connect $net
      lassign [$flop getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr latches
    }

    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    set previous $flop
    set domain $flop_domain
  }

  # the chain's end replaces the constant that the RTL ties to scan_out
  set port [$block findBTerm [lindex $scan_out $chain]]
  lappend tie_nets [[$port getNet] getName]
  $port disconnect
  $port connect $net

  append summary [format "chain %2d  %4d flops  %d lockup latches  %s to %s\n" $chain \
    [llength [lindex $order $chain]] $latches [lindex $scan_in $chain] [lindex $scan_out $chain]]
}

# Synthesis drives every scan_out bit from one tie cell through buffers, so the tie
# is still read until the last chain has been connected.
foreach name $tie_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unread $net
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getName] in $tie_nets} {
      error "stitch: [$inst getName] still drives [$net getName]"
    }
  }
}

puts -nonewline $summary
set handle [open $out/reports/scan_chains.txt w]
puts -nonewline $handle $summary
close $handle

# chain order for the shift simulation
set handle [open $out/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $handle "[lindex $scan_in $chain] [lmap flop [lindex $order $chain] {$flop getName}] [lindex $scan_out $chain]"
}
close $handle
global_connect
