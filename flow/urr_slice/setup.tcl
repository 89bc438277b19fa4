# urr_slice: views, design and constraints, read at the start of every stage

source [file join [file dirname [info script]] .. common platform.tcl]

read_timing_views {} [stage_corners]
set stage_input $::env(STAGE_INPUT)
if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_physical_views
  read_verilog $stage_input
  link_design urr_slice
}
read_constraints func [expr {![info exists ::env(VIEW_CORNER)]}]
apply_tool_settings

# slices route on M1 to M6
if {[file extension $stage_input] eq ".odb"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
}
