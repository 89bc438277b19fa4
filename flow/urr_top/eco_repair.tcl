# urr_top ECO: one round of timing repair on the extracted held-wire
# route. Nets that the repair changes lose their wires for the next route.

set ::clock_tree_built 1
source [file join [file dirname [info script]] eco_setup.tcl]
source $flow_dir/common/closing.tcl
source $flow_dir/urr_top/eco_route.tcl
source $flow_dir/../tools/extraction.tcl
source $flow_dir/../tools/eco_edits.tcl
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]

# Cells of the start database hold their places, unless the round only swaps threshold
# flavours, which share one layout and keep every wire.
set old_cells [dict create]
set in [open $::env(OLD_CELLS)]
foreach name [split [string trim [read $in]] \n] {
  dict set old_cells $name 1
}
close $in
set locked {}
if {!$::env(REPAIR_FLAVOURS)} {
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set pins_before [pin_snapshot]

use_extraction_rules $platform_dir/rcx_patterns.rules
extract_routed_wires
record_stage 5_eco_$::env(REPAIR_ROUND)_in
repair_timing {*}$::env(REPAIR_ARGS)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# changed nets, and new cells moved for reach
set changed [unwire_changed_nets $pins_before]
set new_cells [cells_not_in $old_cells]
set pins_placed [pin_snapshot]
lassign [place_for_reach $new_cells] moved stuck
if {[llength $stuck] > 0} {
  error "eco repair: new cells with a pin that no free site lets the router reach: $stuck"
}
check_placement
foreach name [unwire_changed_nets $pins_placed] {
  if {$name ni $changed} {
    lappend changed $name
  }
}
puts "eco repair: [llength $changed] nets to route, $moved cells moved for reach"
set out [open $results/5_eco_$::env(REPAIR_ROUND)_changed.txt w]
puts $out [join $changed \n]
close $out
record_stage 5_eco_$::env(REPAIR_ROUND)_out
write_def $results/5_eco_$::env(REPAIR_ROUND)_repaired.def
