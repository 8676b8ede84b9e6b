foreach file [list $::env(ODB) $::env(RC_RULES)] {
  if {![file readable $file]} {
    error "handoff_spef: no file $file"
  }
}

read_db $::env(ODB)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
puts "handoff_spef: $::env(SPEF) from $::env(ODB) with $::env(RC_RULES)"
