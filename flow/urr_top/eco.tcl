# urr_top timing repair on the routed database, with extracted parasitics

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/closing.tcl

set_clock_wire_model
set_upper_layer_rc
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
record_stage 5_eco_0_routed [clock_figures]

# Each round resizes and buffers on extracted wires, routes the changed nets
# again and extracts, and is undone if it loses.
repair_routed_timing -setup_margin 5 -hold_margin 5 -extract_args {-for_timing}
save_stage 5_eco

extract_parasitics -for_timing
set report $::env(RESULTS_DIR)/5_eco_drc.rpt
drt::check_drc -output_file $report
record_stage 5_eco [concat [list "drc [count_markers $report]"] [clock_figures]]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
