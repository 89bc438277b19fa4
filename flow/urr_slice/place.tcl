# urr_slice placement: first placement, scan stitching, timing-driven placement and repair

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan/scan_stitch.tcl

set density 0.65

# First placement, only to order the scan chains
global_placement -density $density

# Scan chains
# Two chains, the west and the east half of the flops.
set flops [lsort -integer -index 1 [lmap flop [scan_flops] {list $flop [lindex [$flop getLocation] 0]}]]
set half [expr {[llength $flops] / 2}]
set west [lmap entry [lrange $flops 0 [expr {$half - 1}]] {lindex $entry 0}]
set east [lmap entry [lrange $flops $half end] {lindex $entry 0}]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
stitch_chain 0 [port_net scan_in\[0\]] [[ord::get_db_block] findBTerm scan_out\[0\]] [order_by_gates $west] $chain_file
stitch_chain 1 [port_net scan_in\[1\]] [[ord::get_db_block] findBTerm scan_out\[1\]] [order_by_gates $east] $chain_file
close $chain_file
source $flow_dir/common/spares.tcl
place_spares -control {units {s?_valid* s?_kind* s?_rows* s?_desc_* s?_rsp_* s?_any* s?_live* s?_sweep* sweep* rsp_tag* rsp_valid* u_s*_gate.*}} -control_share 0.3

# Timing-driven placement from the first one
global_placement -timing_driven -density $density -skip_initial_place

# Repair and legalization
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# Reports
report_placement_timing $::env(RESULTS_DIR)/3_place_timing.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_place
