# Flat setup and hold of a level at one corner and mode, with extracted parasitics

source [file join [file dirname [info script]] flat_design.tcl]

set corner $::env(CORNER)
set mode $::env(MODE)
say "$level flat, $mode mode, $corner corner"
read_flat_design [list $corner] $mode

proc worst_path {delay args} {
  return [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] 0]
}

proc slack_of {path} {
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

proc failing_ends {delay} {
  return [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
}

# Whole level
foreach {delay check} {max setup min hold} {
  set slack [slack_of [worst_path $delay]]
  if {$slack eq ""} {
    verdict $check 0 "no constrained path"
    continue
  }
  verdict $check [expr {$slack >= 0}] [format "worst slack %.1f ps, %d failing endpoints" $slack [failing_ends $delay]]
}

# Port budgets
# The SDC counts port budgets from the register nearest the mean clock
# arrival. Flat, the mean takes in the slices' flops too, so it can differ
# from the one that the top alone, with slices as blocks, is timed against.
say ""
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set pin ""
  if {[info commands at_mean_arrival] ne ""} {
    set reference [at_mean_arrival $clock_name]
    set at [lsearch $reference -reference_pin]
    if {$at >= 0} {
      set pin [lindex $reference [expr {$at + 1}]]
    }
  }
  set all {}
  set own {}
  foreach register [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set cell [get_property $register instance]
    if {[regexp {^(ICG|fakeram|fakeregfile)} [get_property $cell ref_name]]} {
      continue
    }
    set arrival [clock_arrival $register $corner $clock_name]
    if {$arrival eq ""} {
      continue
    }
    set middle [expr {[tcl::mathop::+ {*}$arrival] / 2.0}]
    lappend all $middle
    if {![string match g_slice* [get_full_name $register]]} {
      lappend own $middle
    }
  }
  if {[llength $all] == 0} {
    continue
  }
  set line [format "%s budgets count from %s, mean arrival %.1f ps over %d flops" $clock_name \
    [expr {$pin eq "" ? "the clock edge" : [get_full_name $pin]}] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [llength $all]]
  if {$level eq "urr_top" && [llength $own] > 0 && [llength $own] < [llength $all]} {
    append line [format ", %.1f ps over the %d outside the slices" [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] [llength $own]]
  }
  say $line
}
foreach {name option ports} [list "from input ports" -from [all_inputs] "to output ports" -to [all_outputs]] {
  set row {}
  foreach delay {max min} {
    set slack [slack_of [worst_path $delay $option $ports]]
    lappend row [expr {$slack eq "" ? "-" : [format "%.1f ps" $slack]}]
  }
  say "worst $name: setup [lindex $row 0], hold [lindex $row 1]"
}

# Slice boundaries
# Paths that enter or leave each copy through its data pins, so the spine to
# slice hold under one set of slice budgets shows by position.
if {$level eq "urr_top"} {
  say ""
  say [format "%-8s %12s %12s %12s %12s" position "in setup" "in hold" "out setup" "out hold"]
  for {set k 0} {$k < $slice_count} {incr k} {
    set cell [get_cells "g_slice\[$k\].u_slice"]
    set row [list [slice_label $k]]
    foreach direction {input output} {
      set pins {}
      foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
        if {![string match */core_clk [get_full_name $pin]]} {
          lappend pins $pin
        }
      }
      foreach delay {max min} {
        set slack [slack_of [worst_path $delay -through $pins]]
        lappend row [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
      }
    }
    say [format "%-8s %12s %12s %12s %12s" {*}$row]
  }
}

# Worst paths
foreach delay {max min} {
  with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1]
  say $text
  with_output_to_variable text [list report_checks -path_delay $delay -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1]
  say $text
}
finish
