source flow/platform.tcl

# The routed ECO's port paths are repaired against the reference register that flat timing
# picks for the port budgets, the one nearest the mean clock arrival over both levels. This
# session reads both levels' netlists and parasitics at SS, as flat timing does, and writes
# that register's early and late clk arrival.
foreach name {TOP_NETLIST TOP_SPEF TILE_NETLIST TILE_SPEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_reference: give $name"
  }
}
set sdc_files {constraints/tif_top_func.sdc constraints/tif_top_flat_func.sdc}
set libs [concat [corner_libs SS L] [corner_libs SS SL]]
foreach file [concat $libs $sdc_files [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TILE_NETLIST) $::env(TILE_SPEF)]] {
  if {![file readable $file]} {
    error "flat_reference: no file $file"
  }
}

suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design tif_top
set tiles {}
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "tif_tile"} {
    lappend tiles [get_full_name $inst]
  }
}
if {[llength $tiles] == 0} {
  error "flat_reference: no tif_tile instance"
}
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} {
  error "flat_reference: [llength $chosen] reference pins of clk in the constraints"
}
set pin $::clock_arrival::chosen([lindex $chosen 0])
set edge [sta::time_sta_ui [lindex [[get_clocks clk] waveform] 0]]
set early [expr {[get_property $pin arrival_min_rise] - $edge}]
set late [expr {[get_property $pin arrival_max_rise] - $edge}]
set stream [open $::env(OUT) w]
puts $stream [join [list clk [get_full_name $pin] [format %.2f $early] [format %.2f $late]] \t]
close $stream
puts "flat_reference: clk [get_full_name $pin], early [format %.2f $early] ps, late [format %.2f $late] ps"
