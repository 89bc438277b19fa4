# urr_top clock trees and timing repair at both corners

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/closing.tcl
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
proc clock_nets_below {net} {
  set nets [list $net]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    foreach out [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
      if {[llength [get_property $out clocks]] > 0} {
        lappend nets {*}[clock_nets_below [get_nets -of_objects $out]]
      }
    }
  }
  return $nets
}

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
# Buffers after each leaf buffer, one a round, bring the mean of its registers
# to within 10 ps of the mean of the slices' port registers.
proc clock_tree_path {lib kind slew} {
  set in [open $lib]
  set text [read $in]
  close $in
  set start [string first {pin("core_clk")} $text]
  set start [string first "timing_type : $kind;" $text $start]
  if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    error "no $kind arc on core_clk in $lib"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\s*\("([^"]*)"}]
  if {![regexp $pattern $text -> index]} {
    error "no template $template in $lib"
  }
  set slews [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set s0 [lindex $slews $i-1]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays $i-1]
  set d1 [lindex $delays $i]
  return [expr {$d0 + ($d1 - $d0) * (min(max($slew, $s0), $s1) - $s0) / ($s1 - $s0)}]
}

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\((core_clk|mgmt_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return {}
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

proc register_pins_below {net} {
  set pins {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set outputs {}
    foreach out [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
      if {[llength [get_property $out clocks]] > 0} {
        lappend outputs $out
      }
    }
    if {[llength $outputs] == 0} {
      lappend pins $pin
    }
    foreach out $outputs {
      lappend pins {*}[register_pins_below [get_nets -of_objects $out]]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [lindex [clock_arrival $pin] 1]
    if {$arrival ne {}} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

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
  set leaf_name [$net getName]
  set pins [register_pins_below [get_nets $leaf_name]]
  for {set round 0} {$round < 16} {incr round} {
    set mean [mean_arrival $pins]
    if {$mean >= $leaf_target - 10.0} {
      break
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets $leaf_name] \
      -buffer_name ${leaf_name}_delay -net_name ${leaf_name}_delayed
    estimate_parasitics -placement
  }
  puts [format "%s: %d registers, mean arrival %.1f ps after %d delay buffers" $leaf_name [llength $pins] \
    [mean_arrival $pins] $round]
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
proc port_register_clock_pins {} {
  set cells {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 5000 -endpoint_path_count 1] {
    lappend cells [get_cells -of_objects [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      lappend cells [get_cells -of_objects $start]
    }
  }
  set pins [dict create]
  foreach cell $cells {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne ""} {
      dict set pins [get_full_name $pin] $pin
    }
  }
  return [dict values $pins]
}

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
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
estimate_parasitics -placement
record_stage 4_cts [clock_figures]

report_clock_skew -digits 1
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

save_stage 4_cts
