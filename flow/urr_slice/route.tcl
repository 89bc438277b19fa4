# urr_slice global and detailed routing, with repair on the global routes

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/closing.tcl

set_clock_wire_model
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_global_routing_layer_adjustment M2-M6 0.1
set congestion $::env(RESULTS_DIR)/5_route_congestion.rpt

# Regfile pin edges
# Each pin is a 24 nm square on M4 at the macro's edge. Where an M5 track
# lies within a few nm of that edge, the router drops its via there and can
# never clear the spacing to the macro's M4 supply bars (1,300 markers that
# no round removed). A 24 nm M5 keep-out along each pin edge moves the via
# to the next track outside the macro. It is taken out again after routing.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  lappend keep_outs [odb::dbObstruction_create $block $m5 [expr {$edge - 12}] [$box yMin] \
    [expr {$edge + 12}] [$box yMax]]
}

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
foreach keep_out $keep_outs {
  odb::dbObstruction_destroy $keep_out
}
set violations [count_markers $::env(RESULTS_DIR)/5_route_drc.rpt]
save_stage 5_route

# The database is saved before extraction, which drops the router's patches.
extract_parasitics -for_timing
record_stage 5_route [concat [list "drc $violations"] [clock_figures]]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
