# urr_top ECO on a routed top: this session updates the netlist and places
# the new cells; the changed nets leave it without wires for the held-wire
# route. Release 1.1 was made with it.

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/closing.tcl
source $flow_dir/urr_top/eco_scan.tcl
source $flow_dir/urr_top/eco_route.tcl
source $flow_dir/../tools/eco_edits.tcl
set results $::env(RESULTS_DIR)
set block [ord::get_db_block]

# Frozen cells
# Every cell of the start database but the fillers keeps its place. Fillers give way where a
# new cell needs the room.
set frozen {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend frozen [$inst getName]
  }
}
puts "eco: [llength $frozen] cells held in place"
set pins_before [pin_snapshot]
set old_cells [dict create]
set out [open $results/old_cells.txt w]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
  puts $out [$inst getName]
}
close $out

# Patched netlist with the database's scan structure
# The synthesized netlist has no scan, so each register takes its cell and
# scan input from the database and the new registers are threaded into a
# chain; the netlist update then leaves the chains as they stand.
write_scan_sources $results/scan_sources.txt
exec python3 $flow_dir/../scripts/eco_scan_netlist.py --netlist $::env(ECO_NETLIST) \
  --sources $results/scan_sources.txt --prefix eco_ --out $results/scan_netlist.v \
  --report $results/scan_netlist.txt >@ stdout

# Netlist update
# Registers, blocks and ports pair by name, and the nets that still carry
# the new netlist's signals are proved so. Only the cones of registers whose
# inputs change get new gates, and gates left without a load go.
set changed_nets [eco_update_netlist $results/scan_netlist.v]
puts "eco: $changed_nets nets have other pins"

# Placement
# New cells are placed legally near their logic, and then moved where needed
# so that every pin can be reached past the held wires. Nets whose pins
# changed lose their wires.
puts "eco: [eco_place_edits]"

# Clocks of the new registers
# The update puts each new register on a leaf near its rough place, which can
# be a leaf of clock gates, clocked earlier than any register. Once placed,
# each new register takes the leaf of the nearest register of the start database in its own
# module.
set frozen_names [dict create]
foreach name $frozen {
  dict set frozen_names $name 1
}
set new_registers {}
set old_registers [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set module [join [lrange [split [$inst getName] .] 0 end-1] .]
  if {[dict exists $frozen_names [$inst getName]]} {
    dict lappend old_registers $module $inst
  } else {
    lappend new_registers $inst
  }
}
foreach inst $new_registers {
  set module [join [lrange [split [$inst getName] .] 0 end-1] .]
  lassign [$inst getLocation] x y
  set nearest ""
  foreach other [dict get $old_registers $module] {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  set clock [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  puts "eco: [$inst getName] clocked by [$clock getName], as [$nearest getName]"
}

foreach name $frozen {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
set changed [unwire_changed_nets $pins_before]
set new_cells [cells_not_in $old_cells]
lassign [place_for_reach $new_cells] moved stuck
puts "eco: [llength $changed] nets without wires, [llength $new_cells] new cells, $moved moved for reach"
if {[llength $stuck] > 0} {
  error "eco: new cells with a pin that no free site lets the router reach: $stuck"
}
check_placement
write_def $results/5_eco_placed.def
