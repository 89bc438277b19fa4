# urr_top4 placement: first placement, scan stitching, timing-driven placement and repair

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan/scan_stitch.tcl
source $flow_dir/../tools/repair_settings.tcl

set block [ord::get_db_block]
set density 0.60

# First placement, only to order the scan chains
global_placement -density $density

# Scan chains
# Chains 0 to 3 run from scan_in[k] through core flops near slice k and then
# through the slice's two chains to scan_out[k]. The slices' chains are fixed
# and together longer than all the top's core flops, so chains 4 to 7 take
# the core flops in four equal parts, each part a run of the gate-grouped
# walk, and chains 0 to 3 the fewest that a chain may hold, the flops nearest
# their slice's pin edge. No chain is then longer than a slice's own pair.
# Chain 8 holds the mgmt flops. No chain crosses clocks, and none ends on the
# first stage of a synchronizer.
proc avoid_first_stage_end {flops clock} {
  for {set i [expr {[llength $flops] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $flops $i] $clock]} {
      set last [lindex $flops $i]
      return [concat [lreplace $flops $i $i] [list $last]]
    }
  }
  error "every flop of the chain is a synchronizer's first stage"
}

set core_flops {}
set mgmt_flops {}
set unclocked {}
foreach flop [scan_flops] {
  switch [clock_root $flop] {
    core_clk { lappend core_flops $flop }
    mgmt_clk { lappend mgmt_flops $flop }
    default { lappend unclocked [$flop getName] }
  }
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] flops reach neither clock port, first [lindex $unclocked 0]"
}

set slices 4
set slice_chain 0
foreach line [split [read [open $::env(SLICE_CHAINS)]] \n] {
  if {[regexp {^chain \S+ length (\d+)} $line -> length]} {
    incr slice_chain $length
  }
}
if {$slice_chain == 0} {
  error "no chain lengths in $::env(SLICE_CHAINS)"
}
set through_slice [expr {max(1, int(ceil(([llength $core_flops] - $slices * $slice_chain) / 8.0)))}]
puts "scan: $slice_chain flops in each slice's chains, $through_slice core flops ahead of each slice"

set taken [dict create]
for {set k 0} {$k < $slices} {incr k} {
  set box [[$block findInst "u_top.g_slice\[$k\].u_slice"] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {$k % 2 == 0 ? [$box yMax] : [$box yMin]}]
  set distances {}
  foreach flop $core_flops {
    if {[dict exists $taken $flop]} {
      continue
    }
    lassign [$flop getLocation] x y
    lappend distances [list $flop [expr {abs($x - $px) + abs($y - $py)}]]
  }
  set segment($k) [lmap entry [lrange [lsort -integer -index 1 $distances] 0 $through_slice-1] {lindex $entry 0}]
  foreach flop $segment($k) {
    dict set taken $flop 1
  }
}
set rest [order_by_gates [lmap flop $core_flops {expr {[dict exists $taken $flop] ? [continue] : $flop}}]]
set part [expr {int(ceil([llength $rest] / 4.0))}]
for {set k 4} {$k < 8} {incr k} {
  set segment($k) [lrange $rest [expr {($k - 4) * $part}] [expr {($k - 3) * $part - 1}]]
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# each chain k < 4 continues through u_slice_k: scan_in\[0\] -> slice chain 0 -> scan_out\[0\] -> scan_in\[1\] -> slice chain 1 -> scan_out\[k\]"
for {set k 0} {$k < 8} {incr k} {
  set ordered [avoid_first_stage_end [order_by_gates $segment($k)] core_clk]
  if {$k < $slices} {
    set sink [[$block findInst "u_top.g_slice\[$k\].u_slice"] findITerm scan_in\[0\]]
  } else {
    set sink [$block findBTerm scan_out\[$k\]]
  }
  stitch_chain $k [port_net scan_in\[$k\]] $sink $ordered $chain_file
}
set ordered [avoid_first_stage_end [order_by_gates $mgmt_flops] mgmt_clk]
stitch_chain 8 [port_net scan_in\[8\]] [$block findBTerm scan_out\[8\]] $ordered $chain_file
close $chain_file

# Clock latency at placement
# Clock gates sit above their registers in the tree, so an enable has less
# than a period. With ideal clocks the placement missed that, and its repair
# was taken back once timed in full. The latencies are those of the routed
# eight-slice 1.x trees at the slow corner (medians): registers 616 ps, gate
# clock pins 482 ps. Registers behind a gate get the registers' latency
# again at the gate's output. The slices' views carry their own trees, which
# the timer lines up with the registers' latency.
set_clock_latency 616 [get_clocks core_clk]
set clock_gates [get_cells -filter "ref_name =~ ICG*"]
set_clock_latency 482 [get_pins -of_objects $clock_gates -filter "name == CLK"]
set_clock_latency 616 [get_pins -of_objects $clock_gates -filter "name == GCLK"]

# The top's cells take under a twentieth of its free area, so the placement's
# setup repair may spend more area on speed than by default. With the default
# price it stopped at -39 ps on the rpt_tready enables of the formatter. The
# later stages keep the default price.
set_repair_area_price 10

# Timing-driven placement from the first one
global_placement -timing_driven -density $density -skip_initial_place

# Repair and legalization
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement
set_repair_area_price 1.2

# Spare cells
# At the top they go in once the logic is placed and repaired, and the
# logic makes room around them. Put in before the timing-driven placement,
# fixed clusters in the middle of the arbiters and the west region's logic
# moved the placement by up to 100 ps from one layout to the next.
source $flow_dir/common/spares.tcl
place_spares -control {region west_region units {{u_top.g_slice\[*\].u_arbiter.*}}} -clock_rows 4
detailed_placement
check_placement

# Reports
report_placement_timing $::env(RESULTS_DIR)/3_place_timing.rpt
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_place
