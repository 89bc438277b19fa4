# Filler cells, final checks and the netlist of a routed level

source [file join [file dirname [info script]] closing.tcl]
source $flow_dir/../tools/extraction.tcl

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

set report $::env(RESULTS_DIR)/6_finish_drc.rpt
drt::check_drc -output_file $report
set violations [count_markers $report]
save_stage 6_finish
write_verilog $::env(RESULTS_DIR)/6_finish.v

# Final figures under sign-off's constraints: scan_en held by case analysis
# and the port budgets without the flow's margin. The constraints are read
# after the extraction, because the port budgets count from a register that
# is chosen by its clock arrival when they are read; chosen on the wires
# before extraction, it put the top's rpt_tready paths 26 ps below
# sign-off's figure.
use_extraction_rules $platform_dir/rcx_patterns.rules
extract_routed_wires
read_constraints func 1 0
record_stage 6_finish [concat [list "drc $violations"] [clock_figures]]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
