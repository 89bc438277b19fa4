# urr_slice global and detailed routing, with repair on the global routes

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/closing.tcl
source $flow_dir/../tools/extraction.tcl

set_clock_wire_model
use_extraction_rules $platform_dir/rcx_patterns.rules
set_global_routing_layer_adjustment M2-M6 0.1
set congestion $::env(RESULTS_DIR)/5_route_congestion.rpt

# Global route and repair
set overflow [route_globally $congestion]
estimate_parasitics -global_routing
record_stage 5_0_global [list $overflow]

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
detailed_placement
check_placement

set overflow [route_globally $congestion]
estimate_parasitics -global_routing
record_stage 5_1_global [concat [list $overflow] [clock_figures]]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

# Detailed route
detailed_route -output_drc $::env(RESULTS_DIR)/5_route_drc.rpt -verbose 1
set violations [count_markers $::env(RESULTS_DIR)/5_route_drc.rpt]
save_stage 5_route

# The database is saved before extraction, which drops the router's patches.
extract_routed_wires
record_stage 5_route [concat [list "drc $violations"] [clock_figures]]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
