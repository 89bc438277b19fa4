# urr_top4 hold repair on the routed database, with extracted parasitics

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. urr_top setup.tcl]
source $flow_dir/common/closing.tcl
source $flow_dir/../tools/extraction.tcl
source $flow_dir/../tools/routed_repair.tcl

set_clock_wire_model
set_upper_layer_rc
use_extraction_rules $platform_dir/rcx_patterns.rules
read_constraints func 1 0
extract_routed_wires
record_stage 5_hold_0_routed [clock_figures]

# Sign-off read the fast corner's hold 9 ps below the routed repair's own
# figure in signoff-8: +2.9 ps against +12.0 ps, from the mailbox's command
# word to a formatter slot in the west region, under the goal of +5 ps. A
# round under sign-off's budgets aims 20 ps above zero for hold and keeps
# 15 ps of setup.
repair_routed_paths 15 20
save_stage 5_hold

extract_routed_wires
set report $::env(RESULTS_DIR)/5_hold_drc.rpt
drt::check_drc -output_file $report
record_stage 5_hold [concat [list "drc [count_markers $report]"] [clock_figures]]
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

record_shift_stage 5_hold
