# Clock arrival helpers of the tops' clock stages: the nets behind the clock
# gates, arrivals by the timer, a block's insertion from its timing view, and
# the clock pins of the port registers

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

# Leaf delays
# Buffers after a leaf buffer, one a round, bring the mean arrival of the
# leaf's registers at the slow corner to within 10 ps of a target. A round
# takes a BUFx4f; where that steps past the target by more than 10 ps, the
# new buffer is swapped for a stronger one, as far as the strongest. With
# BUFx4f alone, column 2's leaf went from below the target to 57 ps after it
# in one step, since the delay buffer drives the leaf's wire to its tree.
proc delay_leaf {leaf_name target} {
  set block [ord::get_db_block]
  set pins [register_pins_below [get_nets $leaf_name]]
  if {[llength $pins] == 0} {
    error "leaf $leaf_name clocks no register"
  }
  set cells {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  set steps {}
  for {set round 0} {$round < 16} {incr round} {
    set mean [mean_arrival $pins]
    if {$mean >= $target - 10.0} {
      break
    }
    insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets $leaf_name] \
      -buffer_name ${leaf_name}_delay -net_name ${leaf_name}_delayed
    set drivers [lmap iterm [[$block findNet $leaf_name] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    set buffer [lindex $drivers 0]
    if {[llength $drivers] != 1 || [[$buffer getMaster] getName] ne [lindex $cells 0]} {
      error "leaf $leaf_name: no delay buffer drives it"
    }
    estimate_parasitics -placement
    set after [mean_arrival $pins]
    foreach cell [lrange $cells 1 end] {
      if {$after <= $target + 10.0} {
        break
      }
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set after [mean_arrival $pins]
    }
    lappend steps [format "%s %.1f" [[$buffer getMaster] getName] [expr {$after - $mean}]]
  }
  puts [format "%s: %d registers, mean arrival %.1f ps (target %.1f) after %d delay buffers: %s" $leaf_name \
    [llength $pins] [mean_arrival $pins] $target [llength $steps] [join $steps {, }]]
}

# Port buffers
# Placement buffers every input port, and sign-off wants a buffer between
# each port and its logic. Setup repair may take such a buffer out: in the
# four-slice top's clock stage it removed mgmt_rst_n's, so the port drove
# the two synchronizer flops' clears directly. An input of the core whose
# loads are not all buffers gets a new buffer in front of them. The clock
# inputs are the trunk's, and stay as they are.
proc restore_input_buffers {} {
  set block [ord::get_db_block]
  set restored {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk mgmt_clk}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set bare 1
        }
      }
    }
    if {!$bare} {
      continue
    }
    set port [$bterm getName]
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_R -load_pins $pins -buffer_name port_buffer_$port -net_name ${port}_buffered
    lappend restored $port
  }
  puts "input ports given their buffer again: [llength $restored] [join $restored {, }]"
  return $restored
}
