# urr_slice clock tree and timing repair at both corners

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/closing.tcl
source $flow_dir/../tools/clock_tree.tcl

set_clock_wire_model
estimate_parasitics -placement
record_stage 4_0_placed

# Tree
build_clock_tree 40 -apply_ndr none
report_clock_latency -digits 1

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
record_stage 4_1_tree [clock_figures]

# Repair
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
estimate_parasitics -placement
record_stage 4_cts [clock_figures]

report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

save_stage 4_cts
