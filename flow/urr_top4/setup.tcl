# urr_top4: views, design and constraints, read at the start of every stage

source [file join [file dirname [info script]] .. common platform.tcl]

# the slice's abstract and timing views
set slice_lef [lsearch -inline -glob $::env(SLICE_VIEWS) *.lef]
set slice_libs [dict create \
  slow [lsearch -inline -glob $::env(SLICE_VIEWS) *_slow.lib] \
  fast [lsearch -inline -glob $::env(SLICE_VIEWS) *_fast.lib]]

read_timing_views $slice_libs
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_physical_views [list $slice_lef]
  read_verilog $stage_input
  link_design urr_top4
}
read_constraints func
apply_tool_settings

# the top routes signals up to M7; M8 and M9 carry power
if {[file extension $stage_input] eq ".odb"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
