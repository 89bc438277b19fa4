# Repair hooks of laypnr on a routed database, for flow/urr_top/eco.tcl

# Setup and hold on extracted wires
proc repair_routed_paths {setup_margin hold_margin} {
  return [repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args {-for_timing}]
}

# Routed clock tree
proc repair_routed_clock {max_slew max_skew} {
  return [repair_clock_tree -max_slew $max_slew -max_skew $max_skew -route_args {-verbose 0} -extract_args {-for_timing}]
}
