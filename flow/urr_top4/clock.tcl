# urr_top4 clock trees and timing repair at both corners

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/common/closing.tcl
source $flow_dir/common/clock_balance.tcl
source $flow_dir/../tools/clock_tree.tcl

set_clock_wire_model
set_upper_layer_rc
estimate_parasitics -placement
record_stage 4_0_placed

# Trunk and taps
# The eight-slice top's trunk script draws the trunk from the slice columns
# that it finds, here two.
source $flow_dir/urr_top/clock_trunk.tcl

# Leaf nets
# The trunk script hangs every top register and clock gate on the leaf of
# its nearest column. At two columns the first leaf takes the west region
# and nearly all of the steering unit, whose middle lies within 0.1 um of the
# midpoint between the columns: 5,627 registers, whose tree came out 72 ps
# after the slices' port registers, against 321 on the second leaf. A leaf
# of more than 2,000 registers, counted through its gates, is split by
# position into parts of about equal count, west to east, and each part
# gets a leaf buffer of its own beside the column's, on its tap.
proc registers_below {iterm} {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  set count 0
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        incr count [registers_below $load]
      }
    }
  }
  return $count
}

set leaf_limit 2000
foreach {x net} $leaf_nets {
  set sinks {}
  set total 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set weight [registers_below $iterm]
      lappend sinks [list $iterm [lindex [$iterm getAvgXY] 1] $weight]
      incr total $weight
    }
  }
  set parts [expr {int(ceil($total / double($leaf_limit)))}]
  if {$parts < 2} {
    continue
  }
  set leaf_inst [lindex [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? [$iterm getInst] : [continue]}}] 0]
  set tap [[$leaf_inst findITerm A] getNet]
  set part 0
  set taken 0
  set leaf $net
  foreach entry [lsort -real -index 1 $sinks] {
    lassign $entry iterm position weight
    if {$taken >= ($part + 1) * $total / double($parts) && $part < $parts - 1} {
      incr part
      set leaf [clock_buffer [$leaf_inst getName]_$part $leaf_cell $x [expr {$spine_y + (1 + 2 * $part) * $row_height}] $tap]
      assign_ndr -ndr clock_trunk -net [$leaf getName]
      dict set leaf_nets $x/$part $leaf
    }
    if {$part > 0} {
      $iterm disconnect
      $iterm connect $leaf
    }
    incr taken $weight
  }
  puts "leaf net [$net getName]: $total registers split into $parts leaves"
}
detailed_placement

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

# Leaf buffers by their registers
# The builder legalizes its buffers into free sites near its cluster points,
# and in the eight-slice top it stacked the leaf buffers in the channel rows
# at the spine's mouths (26 buffers drawing 352 uW in four rows), which set
# the top's static drop. Every builder buffer that drives only clock pins of
# registers and gates goes to the middle of its loads, and the placer then
# legalizes it there. A buffer whose loads lie mostly in a fenced region
# joins that region: outside any group, the first derivative layout stacked
# such buffers in columns along the fences' edges (x = 22 to 35 um and 127 to
# 130 um).
proc leaf_buffers {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] || [$inst getPlacementStatus] in {FIRM LOCKED}} {
      continue
    }
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq {} || $output eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" || [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set loads {}
          break
        }
        lappend loads $iterm
      }
    }
    if {[llength $loads] > 0} {
      lappend leaves [list $inst $loads]
    }
  }
  return $leaves
}

set moved 0
set fenced 0
set distance 0.0
foreach leaf [leaf_buffers] {
  lassign $leaf inst loads
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {round($x / [llength $loads])}]
  set y [expr {round($y / [llength $loads])}]
  set box [$inst getBBox]
  set old_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set old_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {$distance + (abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  incr moved

  set groups [dict create]
  foreach iterm $loads {
    set group [[$iterm getInst] getGroup]
    if {$group ne "NULL"} {
      dict incr groups [$group getName]
    }
  }
  if {[dict size $groups] > 0 && [$inst getGroup] eq "NULL"} {
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $groups] 0]
    if {2 * [dict get $groups $best] > [llength $loads]} {
      [$block findGroup $best] addInst $inst
      incr fenced
    }
  }
}
detailed_placement
puts [format "leaf buffers: %d moved to the middle of their loads, %.1f um on average, %d into their loads' region" \
  $moved [expr {$moved ? $distance / $moved : 0.0}] $fenced]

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
proc slice_port_mean {} {
  global slow_view
  set targets {}
  foreach cell [macro_cells] {
    set pin [get_pins [get_full_name $cell]/core_clk]
    set slew [get_property $pin slew_max]
    set insertion [expr {([clock_tree_path $slow_view min_clock_tree_path $slew] \
      + [clock_tree_path $slow_view max_clock_tree_path $slew]) / 2.0}]
    lappend targets [expr {[lindex [clock_arrival $pin] 1] + $insertion}]
  }
  return [expr {[tcl::mathop::+ {*}$targets] / [llength $targets]}]
}

# Slice clock pins
# At two columns the leaf trees are deeper than in the eight-slice top, and
# their registers came out 30 to 50 ps after the slices' port registers. The
# two slice clock pins of each column then get a buffer on their tap, one
# round at a time, until the slices' port registers lie within 10 ps of the
# mean of the leaves' registers, so that the spine-to-slice paths keep the
# balance that the eight-slice top has.
set leaf_registers {}
foreach net [dict values $leaf_nets] {
  lappend leaf_registers {*}[register_pins_below [get_nets [$net getName]]]
}
set leaves_mean [mean_arrival $leaf_registers]
for {set round 0} {$round < 6} {incr round} {
  set slices_mean [slice_port_mean]
  puts [format "slice clock pins, round %d: slice port registers %.1f ps, leaf registers %.1f ps" $round $slices_mean $leaves_mean]
  if {$slices_mean >= $leaves_mean - 10.0} {
    break
  }
  set by_net [dict create]
  foreach cell [macro_cells] {
    set pin [get_pins [get_full_name $cell]/core_clk]
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {net pins} $by_net {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins \
      -buffer_name slice_clock_delay_${round}_$index -net_name slice_clock_${round}_$index
    incr index
  }
  estimate_parasitics -placement
}

set leaf_target [slice_port_mean]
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
# The downlink ingress registers came out 37.2 ps before the mean at the
# fast corner in sign-off (top4-2), over the limit, while within the
# threshold at the slow one, so a pin early at either corner gets a buffer.
set port_early_threshold 15.0
set port_pins [port_register_clock_pins]

proc fast_clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if {![regexp {\((core_clk|mgmt_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return {}
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

for {set round 0} {$round < 6} {incr round} {
  set means [dict create core_clk [mean_clock_arrival core_clk slow] mgmt_clk [mean_clock_arrival mgmt_clk slow]]
  set fast_means [dict create core_clk [mean_clock_arrival core_clk fast] mgmt_clk [mean_clock_arrival mgmt_clk fast]]
  set early_pins [dict create]
  foreach pin $port_pins {
    lassign [clock_arrival $pin] clock arrival
    lassign [fast_clock_arrival $pin] fast_clock fast_arrival
    set early [expr {$clock ne {} && $arrival < [dict get $means $clock] - $port_early_threshold}]
    if {$fast_clock ne {} && $fast_arrival < [dict get $fast_means $fast_clock] - $port_early_threshold} {
      set early 1
    }
    if {$early} {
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

# Clock buffer power by rows
# For the channel between the columns, in the south and north slice rows, and
# for the spine's two mouths into it (the spine rows within 10 um of it), the
# densest four neighbouring rows by the clock buffers' power at the slow
# corner. The eight-slice top's 2.0 layout held 352 uW in four channel rows.
proc clock_buffer_power {} {
  set insts {}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[string match clkbuf* $name] || [string match clk_* $name] || [string match *_delay* $name]} {
      lappend insts $inst
    }
  }
  with_output_to_variable text {report_power -instances $insts -corner slow -digits 6}
  set power [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*[-0-9.e+]+\s+[-0-9.e+]+\s+[-0-9.e+]+\s+([-0-9.e+]+)\s+(\S+)\s*$} $line -> total name]} {
      dict set power $name $total
    }
  }
  if {[dict size $power] == 0} {
    error "clock buffer power: no instance lines in the power report"
  }
  return $power
}

set slice_boxes {}
foreach cell [macro_cells] {
  set box [[$block findInst [get_full_name $cell]] getBBox]
  lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set slice_x [lsort -integer -unique [concat {*}[lmap box $slice_boxes {list [lindex $box 0] [lindex $box 2]}]]]
set slice_y [lsort -integer -unique [concat {*}[lmap box $slice_boxes {list [lindex $box 1] [lindex $box 3]}]]]
set channel_x1 [lindex $slice_x 1]
set channel_x2 [lindex $slice_x 2]
set spine_y1 [lindex $slice_y 1]
set spine_y2 [lindex $slice_y 2]
set mouth [expr {round(10.0 * $dbu)}]
set regions [list \
  "channel, south rows" $channel_x1 [lindex $slice_y 0] $channel_x2 $spine_y1 \
  "channel, north rows" $channel_x1 $spine_y2 $channel_x2 [lindex $slice_y end] \
  "spine mouth, south" [expr {$channel_x1 - $mouth}] $spine_y1 [expr {$channel_x2 + $mouth}] [expr {$spine_y1 + $mouth}] \
  "spine mouth, north" [expr {$channel_x1 - $mouth}] [expr {$spine_y2 - $mouth}] [expr {$channel_x2 + $mouth}] $spine_y2]
set power [clock_buffer_power]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set report [open $::env(RESULTS_DIR)/4_cts_clock_rows.rpt w]
puts $report "# densest four neighbouring rows of clock buffer power, slow corner"
puts $report [format "%-22s %10s %10s %8s %10s" region y_from y_to buffers power_uW]
foreach {title x1 y1 x2 y2} $regions {
  set rows [dict create]
  dict for {name watts} $power {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$cx < $x1 || $cx > $x2 || [$box yMin] < $y1 || [$box yMin] >= $y2} {
      continue
    }
    set row [expr {[$box yMin] / $row_height}]
    if {![dict exists $rows $row]} {
      dict set rows $row 0.0
    }
    dict set rows $row [expr {[dict get $rows $row] + $watts}]
    dict lappend counts($title) $row $name
  }
  set best 0.0
  set best_row {}
  set best_count 0
  foreach row [dict keys $rows] {
    set sum 0.0
    set count 0
    for {set r $row} {$r < $row + 4} {incr r} {
      if {[dict exists $rows $r]} {
        set sum [expr {$sum + [dict get $rows $r]}]
        incr count [llength [dict get $counts($title) $r]]
      }
    }
    if {$sum > $best} {
      set best $sum
      set best_row $row
      set best_count $count
    }
  }
  if {$best_row eq {}} {
    puts $report [format "%-22s %10s %10s %8d %10.1f" $title - - 0 0.0]
  } else {
    puts $report [format "%-22s %10.2f %10.2f %8d %10.1f" $title [expr {$best_row * $row_height / double($dbu)}] \
      [expr {($best_row + 4) * $row_height / double($dbu)}] $best_count [expr {$best * 1e6}]]
  }
}
close $report
puts [read [open $::env(RESULTS_DIR)/4_cts_clock_rows.rpt]]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1

save_stage 4_cts
