source flow/platform.tcl
source scripts/handoff_session.tcl

# SESSION=reference times the final database with the original constraints, as the sign-off
# does, and SESSION=handoff times the hand-off netlist with the hand-off constraints alone.
set session [setting SESSION]
set level [setting LEVEL]
set mode [setting MODE]
set corner [setting CORNER]
set spef [setting SPEF]
set sdc [setting SDC]
set macro_lib [setting MACRO_LIB]
set out [setting OUT]
set libs [concat [corner_libs $corner L] [corner_libs $corner SL]]
set design [expr {$session eq "reference" ? [setting ODB] : [setting NETLIST]}]
if {$session ni {reference handoff} || $out eq ""} {
  error "give SESSION=reference or SESSION=handoff, and OUT"
}
need_files [concat $libs $macro_lib [list $design $spef $sdc]]
puts "session: $session $level $mode $corner, $design, $spef, $sdc"

# cells and design
suppress_msg 1212 1521
foreach lib [concat $libs $macro_lib] {
  read_liberty $lib
}
if {$session eq "reference"} {
  read_db $design
} else {
  read_verilog $design
  link_design $level
}
check_linked_cells

# parasitics
read_spef $spef
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no parasitic annotation count"
}
if {$unannotated || $partial} {
  error "$unannotated drivers unannotated, $partial partially annotated"
}

# constraints
# Every line of the hand-off file must read without a message. The original constraints
# source the sign-off's helper, which picks the reference pins once the tree is built, and
# the parasitics are read again after them, as the sign-off does.
if {$session eq "reference"} {
  free_clock_gate_pins
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error "$sdc: $message"
}
if {$session eq "handoff" && [regexp -line {^(Warning|Error).*$} $messages line]} {
  error "$sdc: $line"
}
if {$session eq "reference"} {
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# recovery, removal and clock gating checks are timed, as in the sign-off
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

write_port_slacks $out [list $session $level $mode $corner]
puts "session: $out"
