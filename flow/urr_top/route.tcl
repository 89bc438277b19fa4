# urr_top global routing with repair, and detailed routing once the global routes are clean

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/closing.tcl
source $flow_dir/../tools/extraction.tcl

set_clock_wire_model
set_upper_layer_rc
use_extraction_rules $platform_dir/rcx_patterns.rules
set_global_routing_layer_adjustment M2-M7 0.1
set congestion $::env(RESULTS_DIR)/5_route_congestion.rpt

# Global route and repair
# The route is kept with its overflow, so that the congestion can be read off
# the saved database; detailed routing below refuses it.
set overflow [route_globally $congestion -allow_congestion]
estimate_parasitics -global_routing
record_stage 5_0_global [list $overflow]

repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6
detailed_placement
check_placement

set overflow [route_globally $congestion -allow_congestion]
estimate_parasitics -global_routing
record_stage 5_1_global [concat [list $overflow] [clock_figures]]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

# Detailed route
# Only a global route within a few tracks of clean, with setup within 50 ps
# under sign-off's own port budgets, goes on; otherwise the database keeps
# the global routes, so that the next try starts from them. Under the flow's
# port margin the rpt_tready paths alone read 60 ps worse.
read_constraints func 1 0
estimate_parasitics -global_routing
set worst [expr {[sta::worst_slack_scene [scene_of slow] max] * 1e12}]
read_constraints func
set tracks [lindex $overflow 1]
if {$tracks > 50 || $worst < -50.0} {
  puts "detailed route skipped: $overflow, slow setup [format %.1f $worst] ps"
  save_stage 5_route
} else {
  detailed_route -output_drc $::env(RESULTS_DIR)/5_route_drc.rpt -verbose 1
  set violations [count_markers $::env(RESULTS_DIR)/5_route_drc.rpt]
  save_stage 5_route

  extract_routed_wires
  record_stage 5_route [concat [list "drc $violations"] [clock_figures]]
  report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
  report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
}
