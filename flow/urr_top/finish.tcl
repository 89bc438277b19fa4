# urr_top filler cells, final checks and the netlist

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/finish.tcl

record_shift_stage 6_finish
