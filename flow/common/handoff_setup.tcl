# A routed level with the timing views of one corner, for the hand-off views

source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] closing.tcl]

set corner $::env(VIEW_CORNER)
if {$corner ni {slow typical fast}} {
  error "unknown corner '$corner', expected slow, typical or fast"
}

# The top reads the slice's view of the same corner.
set block_libs {}
if {[info exists ::env(SLICE_VIEWS)] && $::env(SLICE_VIEWS) ne ""} {
  set slice_lib [lsearch -inline -glob $::env(SLICE_VIEWS) *_$corner.lib]
  if {$slice_lib eq "" || ![file readable $slice_lib]} {
    error "no $corner timing view of the slice among $::env(SLICE_VIEWS)"
  }
  dict set block_libs $corner [list $slice_lib]
}
read_timing_views $block_libs $corner

set database $::env(STAGE_INPUT)
if {![file readable $database]} {
  error "missing database $database"
}
read_db $database
apply_tool_settings
set_upper_layer_rc
