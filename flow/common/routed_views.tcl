# Views of a routed block for the level above: one corner's timing view, and the abstract

source $::env(LEVEL_SETUP)
source [file join [file dirname [info script]] closing.tcl]
source $flow_dir/../tools/extraction.tcl

set ::clock_tree_built 1
read_constraints func 0
use_extraction_rules $platform_dir/rcx_patterns.rules
extract_routed_wires

set corner $::env(VIEW_CORNER)
set design [[ord::get_db_block] getName]
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
  $::env(RESULTS_DIR)/${design}_$corner.lib

# The abstract blocks every layer that the block uses, so the level above
# routes over it only on the layers above.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
}
