# urr_top clock trees and timing repair at both corners

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/closing.tcl
source $flow_dir/common/clock_balance.tcl
source $flow_dir/../tools/clock_tree.tcl

set_clock_wire_model
set_upper_layer_rc
estimate_parasitics -placement
record_stage 4_0_placed

# Trunk and taps
source [file join [file dirname [info script]] clock_trunk.tcl]

# Leaf trees
# The builder makes trees only on the nets it is given, so every net behind a
# clock gate is listed too. Left out, a gate's registers hang on its output
# unbuffered.
set root_nets {}
set gated_nets {}
foreach net [concat [dict values $leaf_nets] [list [[$block findBTerm mgmt_clk] getNet]]] {
  set below [lmap net [clock_nets_below [get_nets [$net getName]]] {get_full_name $net}]
  lappend root_nets [lindex $below 0]
  lappend gated_nets {*}[lrange $below 1 end]
}
puts "leaf trees: [llength $root_nets] roots, [llength $gated_nets] nets behind clock gates"

# The gates' trees are built first, so that the roots' trees are balanced
# against the time behind the gates. Built in one call, the gated registers
# came up to 250 ps after the free ones.
# Clusters of up to 20 sinks within 20 um, and only strong buffers, keep the
# leaves shallow. Clusters 50 um across in the narrow west region gave 97 ps
# of slew at the slow corner, against sign-off's 60 ps at the typical one,
# and with 24 sinks within 30 um the formatter's leaf wires still gave 53 ps
# at the typical corner, from leaf drivers at 18 ps.
set tree_options {-apply_ndr none -max_slew 50 -max_sink_slew 55 -sink_clustering_size 20
  -sink_clustering_max_diameter 20
  -buf_list {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}}
build_clock_tree 60 -clk_nets $gated_nets {*}$tree_options
build_clock_tree 60 -clk_nets $root_nets {*}$tree_options
report_clock_latency -digits 1

# Builder nets
# Every builder net that drives further clock buffers gets the trunk's double
# width and spacing on M6 and M7.
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
      break
    }
  }
}
puts "builder trunk nets: $trunks"

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
record_stage 4_1_tree [clock_figures]

# Leaf delays
# The slices' port registers are clocked the view's own insertion after the
# slice pin, about 210 ps at the slow corner, and a leaf tree is much shallower.
# Buffers after each leaf buffer bring the mean of its registers to within
# 10 ps of the mean of the slices' port registers (delay_leaf).
set slow_view [dict get $slice_libs slow]
set slice_targets {}
foreach cell [macro_cells] {
  set pin [get_pins [get_full_name $cell]/core_clk]
  set slew [get_property $pin slew_max]
  set insertion [expr {([clock_tree_path $slow_view min_clock_tree_path $slew] \
    + [clock_tree_path $slow_view max_clock_tree_path $slew]) / 2.0}]
  lappend slice_targets [expr {[lindex [clock_arrival $pin] 1] + $insertion}]
}
set leaf_target [expr {[tcl::mathop::+ {*}$slice_targets] / [llength $slice_targets]}]
puts [format "slice port registers: mean arrival %.1f ps at the slow corner" $leaf_target]

dict for {x net} $leaf_nets {
  delay_leaf [$net getName] $leaf_target
}
estimate_parasitics -placement
record_stage 4_1_tree_leaves [clock_figures]

# Port registers
# Port budgets count from the mean clock arrival, so a port register that the
# tree clocks early loses that much of its port path. The formatter's output
# word hangs on the west leaf, up to 40 ps before the mean. Buffers in front
# of their clock pins, one round at a time, bring the port registers closer
# to it, because a port path also pays the full on-chip variation of both
# clock paths, about 50 ps at the slow corner. A routed delay buffer adds
# about 28 ps, so only a pin more than half of that early gets one: at a
# 5 ps threshold the ingress registers came out 31 ps after the port
# registers' mean (41 ps at sign-off, over the 37 ps port skew limit).
set port_early_threshold 15.0
set port_pins [port_register_clock_pins]
for {set round 0} {$round < 6} {incr round} {
  set means [dict create core_clk [mean_clock_arrival core_clk slow] mgmt_clk [mean_clock_arrival mgmt_clk slow]]
  set early_pins [dict create]
  foreach pin $port_pins {
    lassign [clock_arrival $pin] clock arrival
    if {$clock ne {} && $arrival < [dict get $means $clock] - $port_early_threshold} {
      dict lappend early_pins [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  puts "port registers, round $round: [llength [concat {*}[dict values $early_pins]]] clock pins early on [dict size $early_pins] nets"
  if {[dict size $early_pins] == 0} {
    break
  }
  set index 0
  dict for {net pins} $early_pins {
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -load_pins $pins \
      -buffer_name port_clock_delay_${round}_$index -net_name port_clock_${round}_$index
    incr index
  }
  estimate_parasitics -placement
}

read_constraints func
estimate_parasitics -placement
record_stage 4_2_ports [clock_figures]

# Repair
repair_timing -setup -setup_margin 5
if {[llength [restore_input_buffers]] > 0} {
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
estimate_parasitics -placement
record_stage 4_cts [clock_figures]

report_clock_skew -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

save_stage 4_cts
