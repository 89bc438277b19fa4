# Extraction hook of laypnr, for the flow scripts that extract routed wires

# The rules also steer the wire estimates that come before extraction.
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Parasitics of the routed wires, with the rules set above
proc extract_routed_wires {} {
  extract_parasitics -for_timing
}
