# urr_top ECO: fillers, checks, the netlist and the scan chains of the ECO'd
# top, from the last held-wire route

set ::clock_tree_built 1
source [file join [file dirname [info script]] eco_setup.tcl]
source $flow_dir/urr_top/eco_scan.tcl
source $flow_dir/common/finish.tcl
source $flow_dir/../tools/eco_edits.tcl

set faults [count_wiring_faults]
puts "eco finish: $faults wiring faults"
if {$faults > 0} {
  error "eco finish: $faults wiring faults"
}
write_scan_chains $::env(RESULTS_DIR)/scan_chains.txt

report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1
