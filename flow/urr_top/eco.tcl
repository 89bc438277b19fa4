# urr_top timing repair on the routed database, with extracted parasitics

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/closing.tcl
source $flow_dir/../tools/extraction.tcl
source $flow_dir/../tools/routed_repair.tcl

set_clock_wire_model
set_upper_layer_rc
use_extraction_rules $platform_dir/rcx_patterns.rules
extract_routed_wires
record_stage 5_eco_0_routed [clock_figures]

# Each round resizes and buffers on extracted wires, routes the changed nets
# again and extracts, and is undone if it loses. Timed flat, the port budgets
# count from a mean that includes the slices' flops, about 20 ps earlier than
# the top's own, so setup aims 15 ps above zero.
# Hold aims at 12 ps: sign-off read the fast corner's hold 2 ps below this
# flow's figure in 1.x and 3.6 ps below it in the first 2.0 layouts, and the
# goal is 5 ps at sign-off.
repair_routed_paths 15 12

# Clock slew
# Sign-off allows 60 ps at the typical corner, and the routed leaves reach
# about 58 ps at the slow one. A round against 45 ps is tried, and the tool
# undoes it where it costs slack. A round that mends the tree's own slew
# limit is kept even where it loses slack, and one such round took the
# core clock's skew from 122 to 181 ps and moved the port budgets'
# reference register 60 ps later (setup -75 ps at the ports): the skew is
# therefore bounded at 130 ps, the routed tree's skew with a few ps of room.
repair_routed_clock 45 130

# A second round under sign-off's own budgets catches the inner paths that
# the ports' margin hid from the first. It aims at 25 ps, 5 ps above the
# setup goal at sign-off, which the rpt_tready enables of the formatter
# missed by 14 ps when this round aimed at 5.
read_constraints func 1 0
extract_routed_wires
repair_routed_paths 25 12

# The same in the shift mode, as sign-off times it, since the rounds above
# time the chains' first links from the func reference only (a scan input's
# hold missed sign-off by 1.4 ps at the fast corner). read_sdc only adds, so
# func's false paths on the scan ports are taken off first; the shift file
# sets scan_en to 1 over func's 0.
unset_path_exceptions -from [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]
read_constraints shift 1 0
extract_routed_wires
repair_routed_paths 5 12

# The shift round judges its changes in shift alone: hold buffers that it put
# on the formatter's rpt_tready paths took 22 ps of func setup (2.2's first
# layout). A last func round under sign-off's budgets wins it back.
read_constraints func 1 0
extract_routed_wires
repair_routed_paths 25 12
save_stage 5_eco

extract_routed_wires
set report $::env(RESULTS_DIR)/5_eco_drc.rpt
drt::check_drc -output_file $report
record_stage 5_eco [concat [list "drc [count_markers $report]"] [clock_figures]]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

record_shift_stage 5_eco
