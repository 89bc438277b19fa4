# urr_top ECO: a DEF of the ECO with the timing views, for the repair and
# finish sessions that follow the held-wire route

source [file join [file dirname [info script]] .. common platform.tcl]

set slice_lef [lsearch -inline -glob $::env(SLICE_VIEWS) *.lef]
set slice_libs [dict create \
  slow [lsearch -inline -glob $::env(SLICE_VIEWS) *_slow.lib] \
  fast [lsearch -inline -glob $::env(SLICE_VIEWS) *_fast.lib]]
read_timing_views $slice_libs
read_physical_views [list $slice_lef]
read_def $::env(STAGE_INPUT)
read_constraints func 1 0
apply_tool_settings
set_routing_layers -signal M2-M7 -clock M4-M7

# A DEF holds no supply rules: the cells' supply pins join the grid's nets.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
