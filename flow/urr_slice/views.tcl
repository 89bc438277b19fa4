# urr_slice views for the top: abstract and the timing view of one corner

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
estimate_parasitics -placement
write_timing_model -corner $corner -library_name urr_slice_$corner -cell_name urr_slice \
  $::env(RESULTS_DIR)/urr_slice_$corner.lib

# The abstract blocks every layer that the slice uses, M1 to M6, so the top
# routes over it on M7 only.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/urr_slice.lef
}
